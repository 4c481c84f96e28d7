// Status snapshot of apb_regs through a reset of either domain alone
`timescale 1ns / 100fs

module apb_snapshot_tb #(
  parameter int CURRENT_WITHIN = 24
);

  localparam int SNAPSHOT_BITS = 130;
  localparam realtime CLK_PERIOD = 0.909;
  localparam realtime APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES [3] = '{6, 10, 16};
  localparam int APB_RESET_CYCLES = 6;
  localparam int RECOVERY_LIMIT = 64;
  localparam realtime TIME_LIMIT = 2_000_000.0;

  // Each reset starts a whole number of its own clock's cycles after the
  // request rises, over two rounds of the handshake, so that it meets the
  // request open and closed, at 1 and at 0. Before each reset the low phase
  // of apb_clk is stretched once to set where its rising edges fall after a
  // clk rising edge; the two clocks then slip by only 1 ps a cycle.
  localparam int CORE_OFFSETS = 66;
  localparam int CORE_PHASES = 12;
  localparam int APB_OFFSETS = 6;
  localparam int APB_PHASES = 132;

  // clocks and reset pins
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_pin = 1'b0;
  logic apb_rst_pin = 1'b0;
  realtime clk_rise = 0.0;
  realtime apb_stretch = 0.0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  initial begin
    forever begin
      #(APB_PERIOD / 2 + apb_stretch);
      apb_stretch = 0.0;
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
    end
  end

  // The stretch is a whole number of ps. The apb_clk edges then stay on whole
  // ps and the clk edges on half ps, so the two never meet in one time step.
  task automatic set_phase(input realtime phase);
    realtime nominal;
    realtime stretch;
    @(posedge apb_clk);
    nominal = $realtime + APB_PERIOD - clk_rise;
    stretch = phase - nominal;
    stretch = stretch - CLK_PERIOD * $floor(stretch / CLK_PERIOD);
    apb_stretch = $rtoi(stretch * 1000.0 + 0.5) / 1000.0;
  endtask

  logic logic_n;
  logic apb_port_n;
  logic apb_logic_n;

  reset_sync u_core_reset (
    .clk(clk),
    .pin_n(rst_pin),
    .scan_mode(1'b0),
    .port_n(),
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

  // core status
  logic busy;
  logic header_error;
  logic [31:0] header_errors;
  logic [31:0] kv_beats;
  logic segment_done;

  always @(posedge clk) begin
    if (!logic_n) begin
      busy <= 1'b0;
      header_error <= 1'b0;
      header_errors <= '0;
      kv_beats <= '0;
      segment_done <= 1'b0;
    end else begin
      busy <= kv_beats[3];
      header_error <= kv_beats[6];
      if (kv_beats[2:0] == 3'd7) begin
        header_errors <= header_errors + 32'd1;
      end
      kv_beats <= kv_beats + 32'd1;
      segment_done <= kv_beats[4:0] == 5'd31;
    end
  end

  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  apb_regs dut (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_logic_n),
    .apb_port_rst_n(apb_port_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(8'h00),
    .apb_pwdata(32'd0),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .scan_en(1'b0),
    .clk(clk),
    .rst_n(logic_n),
    .enable(),
    .clear(),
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
      $display("FAIL %s (%t)", what, $realtime);
    end
  endtask

  function automatic string fields(input logic [SNAPSHOT_BITS-1:0] value);
    return $sformatf("SEGMENTS %0d HEADER_ERRORS %0d INTERVAL %0d KV_BEATS %0d", value[127:96], value[95:64],
                     value[63:32], value[31:0]);
  endfunction

  logic [SNAPSHOT_BITS-1:0] copies;

  assign copies = {dut.busy_copy, dut.header_error_copy, dut.segments_copy, dut.header_errors_copy,
                   dut.interval_copy, dut.kv_beats_copy};

  // reset under test
  typedef enum {RUNNING, IN_RESET, RELEASING, RECOVERING} reset_state_t;

  reset_state_t state = RUNNING;
  bit core_sweep = 1'b0;
  bit apb_sweep = 1'b0;
  bit core_window = 1'b0;
  logic [SNAPSHOT_BITS-1:0] before_reset;
  realtime release_time;
  realtime release_edge;

  always @(negedge logic_n) begin
    if (core_sweep) begin
      core_window = 1'b1;
      @(negedge clk);
      before_reset = dut.snapshot;
    end
  end

  always @(posedge logic_n) begin
    if (core_sweep && state == IN_RESET) begin
      release_time = $realtime;
      state = RELEASING;
    end
  end

  always @(posedge apb_logic_n) begin
    if (apb_sweep && state == IN_RESET) begin
      release_time = $realtime;
      state = RELEASING;
    end
  end

  // snapshot loads
  realtime load_time = 0.0;

  always @(posedge dut.snapshot_clock) begin
    load_time = $realtime;
  end

  // sweep figures
  int copies_seen;
  int copies_changed;
  int copies_near;
  int resets_changed;
  bit reset_changed;
  realtime closest;
  int worst_current;

  task automatic clear_figures();
    copies_seen = 0;
    copies_changed = 0;
    copies_near = 0;
    resets_changed = 0;
    closest = TIME_LIMIT;
    worst_current = 0;
  endtask

  // copy edges
  logic [SNAPSHOT_BITS-1:0] sampled [2];
  realtime sampled_time [2] = '{0.0, 0.0};
  bit copy_pending = 1'b0;
  bit copy_in_window;
  logic [SNAPSHOT_BITS-1:0] requested;
  logic [SNAPSHOT_BITS-1:0] taken;
  realtime requested_time;
  realtime taken_load_time;
  realtime copy_time;

  // request_seen at an edge is publish_request as sampled two edges before,
  // so the snapshot must hold from that sample to the copy edge.
  always @(posedge apb_clk) begin
    if (state == RELEASING) begin
      release_edge = $realtime;
      state = RECOVERING;
    end

    if (dut.apb_rst_n && dut.copy) begin
      copy_pending = 1'b1;
      copy_in_window = core_window;
      copy_time = $realtime;
      requested = sampled[1];
      requested_time = sampled_time[1];
      taken = dut.snapshot;
      taken_load_time = load_time;
      copies_seen++;
      if (copy_time - load_time < CLK_PERIOD) begin
        copies_near++;
      end
      if (copy_time - load_time < closest) begin
        closest = copy_time - load_time;
      end
    end

    sampled[1] = sampled[0];
    sampled_time[1] = sampled_time[0];
    sampled[0] = dut.snapshot;
    sampled_time[0] = $realtime;
  end

  always @(negedge apb_clk) begin
    bit held;
    int cycles;
    if (copy_pending) begin
      copy_pending = 1'b0;
      check(copies == taken, $sformatf("copies hold %s after a copy of %s", fields(copies), fields(taken)));
      held = taken_load_time < requested_time && taken == requested;
      check(held, $sformatf("copy at %t answers the request sampled at %t (%s) but takes %s, loaded %0.1f ps before the copy edge, %0d bits apart",
                            copy_time, requested_time, fields(requested), fields(taken),
                            (copy_time - taken_load_time) * 1000.0, $countones(requested ^ taken)));
      if (!held) begin
        copies_changed++;
        reset_changed = 1'b1;
      end
      if (copy_in_window) begin
        check(taken == before_reset || (state != IN_RESET && taken_load_time > release_time),
              $sformatf("copy after a core reset takes %s, neither the snapshot before it (%s) nor one after its release",
                        fields(taken), fields(before_reset)));
      end
      if (state == RECOVERING && taken_load_time > release_time) begin
        cycles = int'((copy_time - release_edge) / APB_PERIOD);
        check(cycles <= CURRENT_WITHIN, $sformatf("copies current %0d apb_clk cycles after the release edge", cycles));
        if (cycles > worst_current) begin
          worst_current = cycles;
        end
        core_window = 1'b0;
        state = RUNNING;
      end
    end
  end

  task automatic start_after_rise(input realtime phase);
    set_phase(phase);
    reset_changed = 1'b0;
    @(posedge dut.publish_request);
  endtask

  task automatic recover();
    int cycles;
    cycles = 0;
    while (state != RUNNING && cycles < RECOVERY_LIMIT) begin
      @(posedge apb_clk);
      cycles++;
    end
    check(state == RUNNING, $sformatf("copies current within %0d apb_clk cycles of the pin release", RECOVERY_LIMIT));
    state = RUNNING;
    core_window = 1'b0;
    repeat (3) @(posedge apb_clk);
    if (reset_changed) begin
      resets_changed++;
    end
  endtask

  task automatic core_reset(input int length, input int offset, input realtime phase);
    start_after_rise(phase);
    #((offset + 0.5) * CLK_PERIOD);
    state = IN_RESET;
    rst_pin = 1'b0;
    #(length * CLK_PERIOD);
    rst_pin = 1'b1;
    recover();
  endtask

  task automatic apb_reset(input int offset, input realtime phase);
    start_after_rise(phase);
    #(offset * APB_PERIOD);
    state = IN_RESET;
    apb_rst_pin = 1'b0;
    #(APB_RESET_CYCLES * APB_PERIOD);
    apb_rst_pin = 1'b1;
    recover();
  endtask

  task automatic report(input string sweep, input int resets);
    $display("%s: %0d resets, %0d with a snapshot load between a request sample and its copy edge (%0d copies)",
             sweep, resets, resets_changed, copies_changed);
    $display("%s: %0d copies, %0d within one clk period after a snapshot load, closest %0.1f ps",
             sweep, copies_seen, copies_near, closest * 1000.0);
    $display("%s: copies current at most %0d apb_clk cycles after the release edge", sweep, worst_current);
  endtask

  initial begin
    #(TIME_LIMIT);
    failed++;
    $display("FAIL time limit of %0.0f ns reached", TIME_LIMIT);
    $display("apb_snapshot: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int core_worst;

    $timeformat(-9, 4, " ns", 0);

    #(8 * APB_PERIOD);
    rst_pin = 1'b1;
    apb_rst_pin = 1'b1;
    #(16 * APB_PERIOD);

    // core resets alone
    core_sweep = 1'b1;
    core_worst = 0;
    foreach (CORE_RESET_CYCLES[index]) begin
      clear_figures();
      for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
        for (int phase = 0; phase < CORE_PHASES; phase++) begin
          core_reset(CORE_RESET_CYCLES[index], offset, (phase + 0.5) * CLK_PERIOD / CORE_PHASES);
        end
      end
      report($sformatf("core reset of %0d clk cycles", CORE_RESET_CYCLES[index]), CORE_OFFSETS * CORE_PHASES);
      if (worst_current > core_worst) begin
        core_worst = worst_current;
      end
    end
    core_sweep = 1'b0;
    $display("FIGURE core reset: copies current at most %0d apb_clk cycles after the first apb_clk edge past the rise of rst_n",
             core_worst);

    // APB resets alone
    apb_sweep = 1'b1;
    clear_figures();
    for (int offset = 0; offset < APB_OFFSETS; offset++) begin
      for (int phase = 0; phase < APB_PHASES; phase++) begin
        apb_reset(offset, (phase + 0.5) * CLK_PERIOD / APB_PHASES);
      end
    end
    apb_sweep = 1'b0;
    report($sformatf("APB reset of %0d apb_clk cycles", APB_RESET_CYCLES), APB_OFFSETS * APB_PHASES);
    $display("FIGURE APB reset: copies current at most %0d apb_clk cycles after the first apb_clk edge past the rise of apb_rst_n",
             worst_current);

    $display("apb_snapshot: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
