// Directed testbench of apb_regs, with a reset of either domain during a handshake
`timescale 1ns / 1ps

module apb_regs_tb #(
  parameter logic [31:0] EXPECTED_ID = 32'hD1A7_0100
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h0C;
  localparam logic [7:0] ADDR_HEADER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_INTERVAL = 8'h14;
  localparam logic [7:0] ADDR_KV_BEATS = 8'h18;

  // clocks and reset pins
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_pin = 1'b0;
  logic apb_rst_pin = 1'b0;

  always #0.4545 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  logic port_n;
  logic logic_n;
  logic apb_port_n;
  logic apb_logic_n;

  reset_sync u_core_reset (
    .clk(clk),
    .pin_n(rst_pin),
    .scan_mode(1'b0),
    .port_n(port_n),
    .logic_n(logic_n),
    .partition_n(),
    .sampled_n()
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .pin_n(apb_rst_pin),
    .scan_mode(1'b0),
    .port_n(apb_port_n),
    .logic_n(apb_logic_n),
    .partition_n(),
    .sampled_n()
  );

  // APB and core status
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic enable;
  logic clear;
  logic busy = 1'b0;
  logic header_error = 1'b0;
  logic [31:0] header_errors = '0;
  logic [31:0] kv_beats = '0;
  logic segment_done = 1'b0;

  apb_regs dut (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_logic_n),
    .apb_port_rst_n(apb_port_n),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(logic_n),
    .enable(enable),
    .clear(clear),
    .busy(busy),
    .header_error(header_error),
    .header_errors(header_errors),
    .kv_beats(kv_beats),
    .segment_done(segment_done)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (%0t)", what, $time);
    end
  endtask

  // The core status behaves as kv_input's would: CLEAR and a core reset
  // zero the counters it keeps.
  int clear_pulses = 0;

  always @(posedge clk) begin
    if (!logic_n) begin
      header_errors <= '0;
      kv_beats <= '0;
      header_error <= 1'b0;
    end else if (clear) begin
      clear_pulses++;
      header_errors <= '0;
      kv_beats <= '0;
      header_error <= 1'b0;
    end
  end

  // APB transfers, driven at the falling edge
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge apb_clk);
    penable = 1'b1;
    @(posedge apb_clk);
    check(!pready, $sformatf("wait state at 0x%02h", address));
    @(posedge apb_clk);
    check(pready, $sformatf("pready in the second access cycle at 0x%02h", address));
    read_data = prdata;
    error = pslverr;
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  // A read started in the first cycle after the APB reset pin is released.
  // It completes once the port leaves reset, six edges after release.
  task automatic read_at_release(input logic [7:0] address, input logic [31:0] expected, input string what);
    int waited;
    @(negedge apb_clk);
    apb_rst_pin = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge apb_clk);
    penable = 1'b1;
    waited = 1;
    @(posedge apb_clk);
    while (!pready && waited < 8) begin
      waited++;
      @(posedge apb_clk);
    end
    check(pready && waited == 6 && prdata == expected && !pslverr,
          $sformatf("%s: 0x%08h after %0d edges", what, prdata, waited + 1));
    @(negedge apb_clk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 32'd0, value, error);
    check(value == expected && !error, $sformatf("%s: read 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] value;
    logic error;
    apb_access(1'b1, address, data, value, error);
    check(error == expect_error, $sformatf("pslverr %0b on a write to 0x%02h", error, address));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(negedge apb_clk);
  endtask

  task automatic pulse_segment_done();
    @(negedge clk);
    segment_done = 1'b1;
    @(negedge clk);
    segment_done = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic error;
    int pulses_before;

    apb_cycles(8);
    rst_pin = 1'b1;
    apb_rst_pin = 1'b1;
    apb_cycles(8);

    // reset values
    read_check(ADDR_ID, EXPECTED_ID, "ID");
    read_check(ADDR_CTRL, 32'h1, "CTRL after reset");
    read_check(ADDR_STATUS, 32'h0, "STATUS with the core running");
    read_check(ADDR_SEGMENTS, 32'h0, "SEGMENTS after reset");
    check(enable, "ENABLE reaches the core");

    // unmapped addresses and read-only registers
    apb_access(1'b0, 8'h1C, 32'd0, value, error);
    check(error && value == 32'd0, "PSLVERR and 0 on a read of 0x1C");
    apb_access(1'b0, 8'h06, 32'd0, value, error);
    check(error && value == 32'd0, "PSLVERR on an unaligned read");
    write_register(8'hF0, 32'hFFFF_FFFF, 1'b1);
    write_register(ADDR_ID, 32'h0, 1'b0);
    read_check(ADDR_ID, EXPECTED_ID, "ID after a write");
    read_check(ADDR_CTRL, 32'h1, "CTRL after writes elsewhere");

    // ENABLE
    write_register(ADDR_CTRL, 32'h0, 1'b0);
    read_check(ADDR_CTRL, 32'h0, "CTRL after ENABLE = 0");
    core_cycles(3);
    check(!enable, "ENABLE = 0 reaches the core");
    write_register(ADDR_CTRL, 32'h1, 1'b0);
    core_cycles(3);
    check(enable, "ENABLE = 1 reaches the core");

    // publication
    @(negedge clk);
    busy = 1'b1;
    header_errors = 32'd5;
    kv_beats = 32'd1234;
    header_error = 1'b1;
    apb_cycles(12);
    read_check(ADDR_STATUS, 32'h6, "STATUS with BUSY and HEADER_ERROR");
    read_check(ADDR_HEADER_ERRORS, 32'd5, "HEADER_ERRORS");
    read_check(ADDR_KV_BEATS, 32'd1234, "KV_BEATS");

    // segments and interval
    pulse_segment_done();
    core_cycles(99);
    pulse_segment_done();
    core_cycles(248);
    pulse_segment_done();
    apb_cycles(12);
    read_check(ADDR_SEGMENTS, 32'd3, "SEGMENTS after three segments");
    read_check(ADDR_INTERVAL, 32'd250, "INTERVAL between the last two");

    // CLEAR
    pulses_before = clear_pulses;
    write_register(ADDR_CTRL, 32'h3, 1'b0);
    core_cycles(4);
    apb_cycles(3);
    check(clear_pulses == pulses_before + 1, "one CLEAR pulse in the core");
    apb_cycles(12);
    read_check(ADDR_SEGMENTS, 32'd0, "SEGMENTS after CLEAR");
    read_check(ADDR_INTERVAL, 32'd0, "INTERVAL after CLEAR");
    read_check(ADDR_HEADER_ERRORS, 32'd0, "HEADER_ERRORS after CLEAR");
    read_check(ADDR_CTRL, 32'h1, "CLEAR reads 0");
    @(negedge clk);
    busy = 1'b0;

    // two CLEAR writes back to back give two pulses
    pulses_before = clear_pulses;
    write_register(ADDR_CTRL, 32'h3, 1'b0);
    write_register(ADDR_CTRL, 32'h3, 1'b0);
    apb_cycles(16);
    check(clear_pulses == pulses_before + 2, "two CLEAR writes, two pulses");

    // core reset at several phases of the handshake
    for (int phase = 0; phase < 12; phase++) begin
      @(negedge clk);
      kv_beats = 32'd700 + 32'(phase);
      apb_cycles(12);
      read_check(ADDR_KV_BEATS, 32'd700 + 32'(phase), "KV_BEATS before a core reset");
      core_cycles(phase * 3);
      rst_pin = 1'b0;
      apb_cycles(3);
      read_check(ADDR_STATUS, 32'h1, "CORE_RESET during a core reset");
      read_check(ADDR_KV_BEATS, 32'd700 + 32'(phase), "KV_BEATS keeps its last value in a core reset");
      pulses_before = clear_pulses;
      write_register(ADDR_CTRL, 32'h3, 1'b0);
      apb_cycles(4);
      rst_pin = 1'b1;
      apb_cycles(16);
      check(clear_pulses == pulses_before, "a CLEAR written in a core reset is lost");
      read_check(ADDR_STATUS, 32'h0, "CORE_RESET clear after the core reset");
      read_check(ADDR_KV_BEATS, 32'd0, "counters cleared by the core reset");
      @(negedge clk);
      kv_beats = 32'd900 + 32'(phase);
      apb_cycles(12);
      read_check(ADDR_KV_BEATS, 32'd900 + 32'(phase), "publication resumes after a core reset");
    end

    // APB reset at several phases of the handshake
    for (int phase = 0; phase < 12; phase++) begin
      pulses_before = clear_pulses;
      write_register(ADDR_CTRL, 32'h2, 1'b0);
      core_cycles(6);
      check(clear_pulses == pulses_before + 1, "CLEAR before an APB reset");
      core_cycles(phase * 2);
      pulses_before = clear_pulses;
      @(negedge apb_clk);
      apb_rst_pin = 1'b0;
      apb_cycles(5);
      read_at_release(ADDR_CTRL, 32'h1, "CTRL at its reset value, read from the first cycle after release");
      check(enable, "ENABLE back at its reset value in the core after an APB reset");
      @(negedge clk);
      kv_beats = 32'd2000 + 32'(phase);
      apb_cycles(12);
      read_check(ADDR_KV_BEATS, 32'd2000 + 32'(phase), "publication restarts after an APB reset");
      check(clear_pulses == pulses_before, "no CLEAR from an APB reset");
    end

    $display("apb_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
