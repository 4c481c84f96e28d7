`timescale 1ns/1ps

// Four-state check of the control outputs of diamantina_attn after reset
module xcheck_tb;

  localparam int CHECK_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic [7:0] out_row;
  logic [2:0] out_beat;
  logic [31:0] out_lse;
  logic out_last;
  logic fwd_valid;
  logic fwd_ready = 1'b1;
  logic [255:0] fwd_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [4:0] scan_out;

  diamantina_attn dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_row(out_row),
    .out_beat(out_beat),
    .out_lse(out_lse),
    .out_last(out_last),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_data(fwd_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // clocks
  always #0.4545 clk = ~clk;

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // checks from the fifth edge after each release
  int unknown = 0;
  int core_checked = 0;
  int apb_checked = 0;
  bit core_open = 1'b0;
  bit apb_open = 1'b0;

  task automatic report_unknown(input string name);
    unknown++;
    if (unknown <= 10)
      $display("%0.3f ns: %0s is unknown", $realtime, name);
  endtask

  always @(negedge clk) begin
    if (core_open) begin
      core_checked++;
      if ($isunknown(in_ready))
        report_unknown("in_ready");
      if ($isunknown(out_valid))
        report_unknown("out_valid");
      if ($isunknown(out_last))
        report_unknown("out_last");
      if ($isunknown(fwd_valid))
        report_unknown("fwd_valid");
    end
  end

  always @(negedge apb_clk) begin
    if (apb_open) begin
      apb_checked++;
      if ($isunknown(apb_pready))
        report_unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr");
    end
  end

  // stimulus
  task automatic apb_read(input logic [7:0] address);
    @(posedge apb_clk);
    #2.5;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_clk);
    #2.5;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    #2.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic send_beat(input logic [255:0] beat);
    @(posedge clk);
    #0.2;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      @(posedge clk);
    end while (in_ready !== 1'b1);
    #0.2;
    in_valid = 1'b0;
  endtask

  initial begin
    // both resets, then five edges to open the ports
    repeat (8) @(posedge apb_clk);
    #2.5;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    core_open = 1'b1;
    repeat (5) @(posedge apb_clk);
    apb_open = 1'b1;

    fork
      begin
        apb_read(8'h00);
        apb_read(8'h1C);
        apb_read(8'h08);
      end
      begin
        // a rejected header beat, then a segment of one token
        send_beat(256'h0000_A77F);
        send_beat(256'h0001_A77E);
        for (int beat = 1; beat < 8 + 96; beat++)
          send_beat({8{beat[7:0] ^ 8'h35, 24'h30_3830}});
      end
    join

    repeat (CHECK_CYCLES) @(posedge clk);
    $display("checked %0d core and %0d APB cycles", core_checked, apb_checked);
    if (unknown == 0 && core_checked > 0 && apb_checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
