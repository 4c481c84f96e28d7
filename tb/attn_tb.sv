`timescale 1ns/1ps

// Self-checking top-level testbench of diamantina_attn
module attn_tb;

  // sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_ERRORS = 20;
  localparam int FORWARD_SLOTS = 64;
  localparam int HISTORY = 64;

  // forward path
  localparam int FORWARD_LATENCY = 5;
  localparam int FORWARD_CREDITS = 4;
  // after a stall, K/V beats allowed in the window before the hold
  localparam int STALL_WINDOW = 4;
  localparam int STALL_EXTRA = 2;

  // Release points of the last core resets in reset_core, in cycles after the
  // previous release, modulo 64. An idle O-update context keeps counting
  // through a core reset, and these points make its old phase collide with the
  // first bank writes after the reset.
  localparam int RELEASE_PERIOD = 64;
  localparam int RELEASE_OFFSETS [3] = '{10, 26, 14};

  // APB map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h0C;
  localparam logic [7:0] ADDR_HEADER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_INTERVAL = 8'h14;
  localparam logic [7:0] ADDR_KV_BEATS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'hD1A7_0100;
  localparam int PUBLISH_AGE = 12;

  // beat kinds
  localparam int BEAT_BAD = 0;
  localparam int BEAT_HEADER = 1;
  localparam int BEAT_QUERY = 2;
  localparam int BEAT_KV = 3;
  localparam int BEAT_START = 4;

  // ports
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

  // run state
  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;
  int cycle = 0;
  int apb_cycle = 0;
  int cycle_limit = 400000;

  // case files
  logic [31:0] counts [0:7];
  logic [31:0] segment_words [0:MAX_SEGMENTS-1];
  logic [255:0] in_memory [0:MAX_BEATS-1];
  logic [255:0] fwd_memory [0:MAX_BEATS-1];
  logic [2095:0] out_memory [0:MAX_ROWS-1];

  // case layout
  int input_beats = 0;
  int expected_rows = 0;
  int expected_kv_beats = 0;
  int segment_count = 0;
  int option_word = 0;
  int bad_beats = 0;
  int segment_first [MAX_SEGMENTS];
  int segment_length [MAX_SEGMENTS];
  int segment_blocks [MAX_SEGMENTS];
  int segment_rows [MAX_SEGMENTS];
  int segment_split_block [MAX_SEGMENTS];
  byte beat_kind [MAX_BEATS];
  int row_line [MAX_SEGMENTS][256];

  // random stimulus
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1'b1;
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32 * word +: 32] = random_word();
    return beat;
  endfunction

  // errors and verdict
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endtask

  // clocks
  int period_ps = 909;
  realtime clk_high = 0.454;
  realtime clk_low = 0.455;
  realtime drive_delay = 0.227;
  realtime apb_drive_delay = 2.5;

  initial begin : core_clock
    real period_arg;
    period_arg = 0.909;
    void'($value$plusargs("period_ns=%f", period_arg));
    period_ps = $rtoi(period_arg * 1000.0 + 0.5);
    clk_high = (period_ps / 2) / 1000.0;
    clk_low = (period_ps - period_ps / 2) / 1000.0;
    drive_delay = (period_ps / 4) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // The APB clock starts at an unrelated phase and drifts against clk by 1 ps a cycle.
  initial begin : apb_clock
    apb_clk = 1'b0;
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // samples before each edge
  logic s_in_valid = 1'b0;
  logic s_in_ready = 1'b0;
  int s_in_index = 0;
  logic s_out_valid = 1'b0;
  logic s_out_ready = 1'b0;
  logic [255:0] s_out_data = '0;
  logic [7:0] s_out_row = '0;
  logic [2:0] s_out_beat = '0;
  logic [31:0] s_out_lse = '0;
  logic s_out_last = 1'b0;
  logic s_fwd_valid = 1'b0;
  logic s_fwd_ready = 1'b0;
  logic [255:0] s_fwd_data = '0;
  logic s_apb_psel = 1'b0;
  logic s_apb_penable = 1'b0;
  logic s_apb_pready = 1'b0;
  logic [31:0] s_apb_prdata = '0;
  logic s_apb_pslverr = 1'b0;
  int in_index = 0;

  always @(negedge clk) begin
    s_in_valid = in_valid;
    s_in_ready = in_ready;
    s_in_index = in_index;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_data = out_data;
    s_out_row = out_row;
    s_out_beat = out_beat;
    s_out_lse = out_lse;
    s_out_last = out_last;
    s_fwd_valid = fwd_valid;
    s_fwd_ready = fwd_ready;
    s_fwd_data = fwd_data;
  end

  always @(negedge apb_clk) begin
    s_apb_psel = apb_psel;
    s_apb_penable = apb_penable;
    s_apb_pready = apb_pready;
    s_apb_prdata = apb_prdata;
    s_apb_pslverr = apb_pslverr;
  end

  // core reset tracking
  bit core_pin_before = 1'b1;
  int core_e0 = -100;
  int core_e1 = -100;
  int core_e1_before = -100;
  bit core_released = 1'b1;
  bit core_closed = 1'b0;
  bit armed = 1'b0;
  int first_take_after_release = -1;
  bit check_after_reset = 1'b0;

  // input stream state
  int stream_next = 0;
  int stream_stop = 0;
  int restart_request = -1;
  int valid_percent = 100;
  int pause_index = -1;
  int pause_left = 0;
  bit in_took = 1'b0;
  int in_takes = 0;
  int last_kv_edge = -100;

  // counts since the last core reset, as the core keeps them
  int kv_since_reset = 0;
  int bad_since_reset = 0;
  int started_since_reset = 0;
  int segments_since_reset = 0;
  int last_done_edge = -1;
  int previous_done_edge = -1;

  // result checking
  bit out_checking = 1'b0;
  int out_segment = 0;
  int rows_done [MAX_SEGMENTS];
  int block_last_row [MAX_SEGMENTS][16];
  int segment_done_edge [MAX_SEGMENTS];

  // rows of the segment now leaving, whose beats may interleave
  int next_beat [256];
  logic [31:0] row_lse [256];
  int rows_open = 0;

  // forward checking
  logic [255:0] forward_data [FORWARD_SLOTS];
  int forward_edge [FORWARD_SLOTS];
  bit forward_watched [FORWARD_SLOTS];
  bit forward_alone [FORWARD_SLOTS];
  int forward_head = 0;
  int forward_count = 0;
  int forward_seen = 0;
  bit compare_fwd_file = 1'b1;
  int forward_latency_max = 0;
  int watched_latency_max = 0;
  int watched_after_stall = 0;
  int stall_start_edge = 1 << 30;
  bit stall_pending = 1'b0;
  int stall_edge = 0;
  int stall_count = 0;
  int stall_extra_taken = 0;

  // held beats
  bit out_held = 1'b0;
  logic [299:0] out_held_value = '0;
  bit fwd_held = 1'b0;
  logic [255:0] fwd_held_value = '0;

  // ready patterns
  int out_ready_percent = 100;
  int fwd_ready_percent = 100;
  int fwd_stall_left = 0;

  function automatic string core_edge_name();
    if (core_released)
      return $sformatf("E1+%0d of the core reset", cycle - core_e1);
    return $sformatf("E0+%0d of the core reset", cycle - core_e0);
  endfunction

  function automatic int segment_end(input int segment);
    return segment_first[segment] + 8 + 96 * segment_blocks[segment];
  endfunction

  function automatic int kv_first(input int segment);
    return segment_first[segment] + 8 + 32 * segment_blocks[segment];
  endfunction

  // state lost with a core reset
  function automatic void discard_core_state();
    forward_head = 0;
    forward_count = 0;
    stall_pending = 1'b0;
    clear_rows();
    out_held = 1'b0;
    fwd_held = 1'b0;
    last_kv_edge = -100;
    kv_since_reset = 0;
    bad_since_reset = 0;
    started_since_reset = 0;
    segments_since_reset = 0;
    last_done_edge = -1;
    previous_done_edge = -1;
    first_take_after_release = -1;
    if (check_after_reset) begin
      check_after_reset = 1'b0;
      reset_out_checker();
      out_checking = 1'b1;
      compare_fwd_file = 1'b1;
      forward_seen = 0;
    end
  endfunction

  function automatic void clear_rows();
    for (int row = 0; row < 256; row++) begin
      next_beat[row] = 0;
      row_lse[row] = '0;
    end
    rows_open = 0;
  endfunction

  function automatic void reset_out_checker();
    out_segment = 0;
    clear_rows();
    for (int segment = 0; segment < MAX_SEGMENTS; segment++) begin
      rows_done[segment] = 0;
      segment_done_edge[segment] = -1;
      for (int block = 0; block < 16; block++)
        block_last_row[segment][block] = -1;
    end
  endfunction

  // result beats
  function automatic void take_out_beat();
    int beat;
    int row;
    int segment;
    int block;
    int line;
    bit row_done;
    bit expected_last;
    logic [2095:0] expected;
    logic [31:0] want;
    logic [31:0] got;

    beat = s_out_beat;
    row = s_out_row;
    segment = out_segment;
    line = -1;
    if (out_checking) begin
      if (segment >= segment_count)
        fail($sformatf("row %0d beat %0d leaves after the last segment", row, beat));
      else if (row_line[segment][row] < 0)
        fail($sformatf("segment %0d row %0d is not an expected row", segment, row));
      else
        line = row_line[segment][row];
    end

    // beat order and log-sum-exp within the row
    if (next_beat[row] >= 8) begin
      fail($sformatf("segment %0d row %0d leaves twice", segment, row));
      line = -1;
    end else if (beat != next_beat[row]) begin
      fail($sformatf("segment %0d row %0d: beat %0d where beat %0d was due", segment, row, beat, next_beat[row]));
      line = -1;
    end
    if (beat == 0) begin
      row_lse[row] = s_out_lse;
      rows_open++;
      block = row >> 4;
      if (out_checking && segment < segment_count) begin
        if (block != segment_split_block[segment] && block_last_row[segment][block] >= row)
          fail($sformatf("segment %0d row %0d starts after row %0d of its block", segment, row,
                         block_last_row[segment][block]));
        block_last_row[segment][block] = row;
      end
    end else if (s_out_lse !== row_lse[row]) begin
      fail($sformatf("segment %0d row %0d beat %0d: out_lse %08h differs from beat 0 (%08h)", segment, row, beat,
                     s_out_lse, row_lse[row]));
    end

    // values
    if (line >= 0) begin
      expected = out_memory[line];
      if (beat == 0 && s_out_lse !== expected[2079:2048])
        fail($sformatf("segment %0d row %0d lse: expected %08h, got %08h", segment, row, expected[2079:2048],
                       s_out_lse));
      for (int element = 0; element < 8; element++) begin
        want = expected[32 * (8 * beat + element) +: 32];
        got = s_out_data[32 * element +: 32];
        if (got !== want)
          fail($sformatf("segment %0d row %0d element %0d: expected %08h, got %08h", segment, row,
                         8 * beat + element, want, got));
      end
    end

    // out_last on the beat that completes the segment
    if (next_beat[row] < 8)
      next_beat[row] = next_beat[row] + 1;
    row_done = next_beat[row] == 8 && beat == 7;
    if (row_done)
      rows_open--;
    expected_last = 1'b0;
    if (out_checking && segment < segment_count && row_done) begin
      rows_done[segment]++;
      expected_last = rows_done[segment] == segment_rows[segment];
    end
    if (out_checking && s_out_last !== expected_last)
      fail($sformatf("segment %0d row %0d beat %0d: out_last %0b with %0d of %0d rows complete", segment, row, beat,
                     s_out_last, segment < segment_count ? rows_done[segment] : 0,
                     segment < segment_count ? segment_rows[segment] : 0));
    if (s_out_last === 1'b1) begin
      if (rows_open != 0)
        fail($sformatf("segment %0d ends with %0d rows incomplete", segment, rows_open));
      if (out_checking && segment < segment_count)
        segment_done_edge[segment] = cycle;
      out_segment++;
      segments_since_reset++;
      previous_done_edge = last_done_edge;
      last_done_edge = cycle;
      clear_rows();
    end
  endfunction

  // forward departures
  function automatic void forward_edge_checks();
    int slot;
    int latency;

    for (int entry = 0; entry < forward_count; entry++) begin
      slot = (forward_head + entry) % FORWARD_SLOTS;
      if (!s_fwd_ready && cycle <= forward_edge[slot] + FORWARD_LATENCY)
        forward_watched[slot] = 1'b0;
    end

    if (s_fwd_valid && forward_count == 0)
      fail("fwd_valid is high with no K/V beat outstanding");

    if (forward_count > 0) begin
      slot = forward_head;
      if (forward_alone[slot] && cycle == forward_edge[slot] + FORWARD_LATENCY && !s_fwd_valid)
        fail($sformatf("K/V beat taken at edge %0d into an empty forward path is not offered by edge %0d",
                       forward_edge[slot], cycle));
    end

    if (s_fwd_valid && s_fwd_ready && forward_count > 0) begin
      slot = forward_head;
      latency = cycle - forward_edge[slot];
      if (s_fwd_data !== forward_data[slot])
        fail($sformatf("fwd_ beat %0d: expected %064h, got %064h", forward_seen, forward_data[slot], s_fwd_data));
      if (compare_fwd_file && s_fwd_data !== fwd_memory[forward_seen])
        fail($sformatf("fwd_ beat %0d differs from fwd.hex", forward_seen));
      if (latency < FORWARD_LATENCY)
        fail($sformatf("fwd_ beat %0d left %0d edges after it was taken", forward_seen, latency));
      if (forward_watched[slot]) begin
        if (latency != FORWARD_LATENCY)
          fail($sformatf("fwd_ beat %0d, taken at edge %0d with the east buffer empty and fwd_ready high, left after %0d edges",
                         forward_seen, forward_edge[slot], latency));
        if (latency > watched_latency_max)
          watched_latency_max = latency;
        if (forward_edge[slot] > stall_start_edge)
          watched_after_stall++;
      end
      if (latency > forward_latency_max)
        forward_latency_max = latency;
      forward_seen++;
      forward_head = (forward_head + 1) % FORWARD_SLOTS;
      forward_count--;
    end

    if (stall_pending && forward_count == 0)
      stall_pending = 1'b0;
    if (s_fwd_valid && !s_fwd_ready && forward_count > 0 && !stall_pending) begin
      stall_pending = 1'b1;
      stall_edge = cycle;
      stall_extra_taken = 0;
      stall_count++;
    end
  endfunction

  // input beats
  function automatic void take_in_beat();
    int index;
    int slot;
    bit late;

    index = s_in_index;
    in_took = 1'b1;
    in_takes++;
    stream_next = index + 1;
    if (first_take_after_release < 0 && core_released)
      first_take_after_release = cycle - core_e1;

    case (int'(beat_kind[index]))
      BEAT_BAD: bad_since_reset++;
      BEAT_START: started_since_reset++;
      BEAT_KV: begin
        if (cycle - last_kv_edge < 2)
          fail($sformatf("K/V beats taken at edges %0d and %0d", last_kv_edge, cycle));
        last_kv_edge = cycle;
        if (stall_pending && cycle <= stall_edge + STALL_WINDOW) begin
          stall_extra_taken++;
          if (stall_extra_taken > STALL_EXTRA)
            fail($sformatf("K/V beat %0d taken within %0d edges of a forward stall", stall_extra_taken,
                           STALL_WINDOW));
        end else if (stall_pending) begin
          fail($sformatf("K/V beat taken %0d edges after a forward stall, before the forward path emptied",
                         cycle - stall_edge));
        end
        late = 1'b0;
        for (int entry = 0; entry < forward_count; entry++) begin
          slot = (forward_head + entry) % FORWARD_SLOTS;
          if (cycle - forward_edge[slot] >= FORWARD_LATENCY)
            late = 1'b1;
        end
        if (forward_count >= FORWARD_SLOTS) begin
          fail("forward queue overflow");
        end else begin
          slot = (forward_head + forward_count) % FORWARD_SLOTS;
          forward_data[slot] = in_memory[index];
          forward_edge[slot] = cycle;
          forward_watched[slot] = !late && !stall_pending;
          forward_alone[slot] = forward_count == 0;
          forward_count++;
        end
        if (forward_count > FORWARD_CREDITS)
          fail($sformatf("%0d K/V beats in the forward path, more than its %0d credits", forward_count,
                         FORWARD_CREDITS));
        kv_since_reset++;
      end
      default: ;
    endcase
  endfunction

  // core edge monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n && core_pin_before) begin
      core_e0 = cycle;
      core_released = 1'b0;
    end
    if (rst_n && !core_pin_before) begin
      core_e1_before = core_e1;
      core_e1 = cycle;
      core_released = 1'b1;
    end
    core_pin_before = rst_n;
    core_closed = cycle >= core_e0 + 3 && (!core_released || cycle <= core_e1 + 4);
    if (cycle == core_e0 + 3) begin
      armed = 1'b1;
      discard_core_state();
    end

    in_took = 1'b0;
    if (armed && core_closed) begin
      if (s_in_ready !== 1'b0)
        fail($sformatf("in_ready high at %s", core_edge_name()));
      if (s_out_valid !== 1'b0)
        fail($sformatf("out_valid high at %s", core_edge_name()));
      if (s_fwd_valid !== 1'b0)
        fail($sformatf("fwd_valid high at %s", core_edge_name()));
    end

    if (armed && !core_closed) begin
      // held beats
      if (out_held && (s_out_valid !== 1'b1 || {s_out_data, s_out_row, s_out_beat, s_out_lse, s_out_last} !== out_held_value))
        fail("out_ beat changed or was withdrawn while out_ready was low");
      if (fwd_held && (s_fwd_valid !== 1'b1 || s_fwd_data !== fwd_held_value))
        fail("fwd_ beat changed or was withdrawn while fwd_ready was low");

      if (s_out_valid === 1'b1 && s_out_ready)
        take_out_beat();
      forward_edge_checks();
      if (s_in_valid && s_in_ready === 1'b1)
        take_in_beat();

      out_held = s_out_valid === 1'b1 && !s_out_ready;
      out_held_value = {s_out_data, s_out_row, s_out_beat, s_out_lse, s_out_last};
      fwd_held = s_fwd_valid === 1'b1 && !s_fwd_ready;
      fwd_held_value = s_fwd_data;
    end else begin
      out_held = 1'b0;
      fwd_held = 1'b0;
    end
  end

  // core-side drive
  task automatic drive_input();
    if (in_valid && in_took)
      in_valid = 1'b0;
    if (restart_request >= 0) begin
      stream_next = restart_request;
      restart_request = -1;
      if (in_valid) begin
        in_index = stream_next;
        in_data = in_memory[stream_next];
      end
    end
    if (!in_valid) begin
      if (stream_next == pause_index && pause_left > 0) begin
        pause_left--;
        in_data = random_beat();
      end else if (stream_next < stream_stop && chance(valid_percent)) begin
        in_valid = 1'b1;
        in_index = stream_next;
        in_data = in_memory[stream_next];
      end else begin
        in_data = random_beat();
      end
    end
  endtask

  initial begin : core_driver
    forever begin
      @(posedge clk);
      #(drive_delay);
      drive_input();
      out_ready = chance(out_ready_percent);
      if (fwd_stall_left > 0) begin
        fwd_ready = 1'b0;
        fwd_stall_left--;
      end else begin
        fwd_ready = chance(fwd_ready_percent);
      end
    end
  end

  // APB reset tracking
  bit apb_pin_before = 1'b1;
  int apb_e0 = -100;
  int apb_e1 = -100;
  bit apb_released = 1'b1;
  bit apb_closed = 1'b0;
  bit apb_armed = 1'b0;
  bit apb_done = 1'b0;
  logic [31:0] apb_done_data = '0;
  logic apb_done_error = 1'b0;
  int apb_done_edge = 0;

  // published counters, one entry per APB edge
  int history_kv [HISTORY];
  int history_segments [HISTORY];
  bit history_busy [HISTORY];
  int publish_valid_from = 1 << 30;
  int published_checks = 0;

  function automatic string apb_edge_name();
    if (apb_released)
      return $sformatf("E1+%0d of the APB reset", apb_cycle - apb_e1);
    return $sformatf("E0+%0d of the APB reset", apb_cycle - apb_e0);
  endfunction

  always @(posedge apb_clk) begin
    apb_cycle = apb_cycle + 1;

    if (!apb_rst_n && apb_pin_before) begin
      apb_e0 = apb_cycle;
      apb_released = 1'b0;
    end
    if (apb_rst_n && !apb_pin_before) begin
      apb_e1 = apb_cycle;
      apb_released = 1'b1;
    end
    apb_pin_before = apb_rst_n;
    apb_closed = apb_cycle >= apb_e0 + 3 && (!apb_released || apb_cycle <= apb_e1 + 4);
    if (apb_cycle == apb_e0 + 3)
      apb_armed = 1'b1;

    if (apb_armed && apb_closed && s_apb_pready !== 1'b0)
      fail($sformatf("apb_pready high at %s", apb_edge_name()));

    apb_done = apb_armed && !apb_closed && s_apb_psel && s_apb_penable && s_apb_pready === 1'b1;
    if (apb_done) begin
      apb_done_data = s_apb_prdata;
      apb_done_error = s_apb_pslverr;
      apb_done_edge = apb_cycle;
    end

    history_kv[apb_cycle % HISTORY] = kv_since_reset;
    history_segments[apb_cycle % HISTORY] = segments_since_reset;
    history_busy[apb_cycle % HISTORY] = started_since_reset > segments_since_reset;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit slave_error, output bit completed);
    int access_edges;
    int setup_edge;
    int reset_before;

    reset_before = apb_e0;
    @(posedge apb_clk);
    #(apb_drive_delay);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : random_word();

    @(posedge apb_clk);
    #(apb_drive_delay);
    setup_edge = apb_cycle;
    apb_penable = 1'b1;

    // the monitor has acted on each edge by the drive time
    access_edges = 0;
    completed = 1'b0;
    forever begin
      @(posedge apb_clk);
      #(apb_drive_delay);
      access_edges++;
      if (apb_done) begin
        completed = 1'b1;
        break;
      end
      // abandoned when a reset closes the port during the access
      if (apb_closed && apb_e0 != reset_before)
        break;
      if (access_edges > 12) begin
        fail($sformatf("APB access to %02h has no apb_pready after %0d cycles", address, access_edges));
        break;
      end
    end

    read_data = apb_done_data;
    slave_error = apb_done_error;
    // One wait state is due only once the port is open for the whole access.
    if (completed && setup_edge >= apb_e1 + 3 && access_edges != 2)
      fail($sformatf("APB access to %02h completed after %0d access cycles, not 2", address, access_edges));

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random_word() % 2;
    apb_paddr = random_word();
    apb_pwdata = random_word();
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] value);
    bit slave_error;
    bit completed;
    apb_access(1'b0, address, '0, value, slave_error, completed);
    if (!completed)
      fail($sformatf("APB read of %02h did not complete", address));
    else if (slave_error)
      fail($sformatf("APB read of %02h: apb_pslverr on a mapped address", address));
  endtask

  task automatic apb_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit slave_error;
    bit completed;
    apb_access(1'b1, address, value, ignored, slave_error, completed);
    if (!completed)
      fail($sformatf("APB write of %02h did not complete", address));
    else if (slave_error)
      fail($sformatf("APB write of %02h: apb_pslverr on a mapped address", address));
  endtask

  task automatic apb_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    apb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic apb_expect_unmapped(input bit write, input logic [7:0] address);
    logic [31:0] value;
    bit slave_error;
    bit completed;
    apb_access(write, address, random_word(), value, slave_error, completed);
    if (!completed)
      fail($sformatf("APB access to unmapped %02h did not complete", address));
    else if (slave_error !== 1'b1)
      fail($sformatf("APB %0s of unmapped %02h without apb_pslverr", write ? "write" : "read", address));
    else if (!write && value !== 32'd0)
      fail($sformatf("APB read of unmapped %02h returns %08h", address, value));
  endtask

  // published counters against the bench's own counts
  function automatic void check_published(input string name, input logic [31:0] value, input int done_edge,
                                          input int kind);
    int oldest;
    int low;
    int high;
    int age;
    bit busy_all;
    bit idle_all;

    oldest = done_edge - PUBLISH_AGE - 1;
    if (oldest < publish_valid_from)
      return;
    published_checks++;
    case (kind)
      0: begin
        low = history_kv[oldest % HISTORY];
        high = history_kv[done_edge % HISTORY];
      end
      1: begin
        low = history_segments[oldest % HISTORY];
        high = history_segments[done_edge % HISTORY];
      end
      default: begin
        busy_all = 1'b1;
        idle_all = 1'b1;
        for (age = 0; age <= PUBLISH_AGE + 4; age++) begin
          busy_all = busy_all && history_busy[(done_edge - age) % HISTORY];
          idle_all = idle_all && !history_busy[(done_edge - age) % HISTORY];
        end
        if ((busy_all && value[1] !== 1'b1) || (idle_all && value[1] !== 1'b0))
          fail($sformatf("STATUS.BUSY reads %0b after %0d APB cycles %0s", value[1], PUBLISH_AGE + 4,
                         busy_all ? "with a segment in progress" : "without a segment"));
        return;
      end
    endcase
    if (value < low || value > high)
      fail($sformatf("%s reads %0d, outside %0d to %0d, the counts of the last %0d APB cycles", name, value, low,
                     high, PUBLISH_AGE));
  endfunction

  bit poll_enable = 1'b0;
  bit poll_done = 1'b1;

  task automatic apb_poller();
    logic [31:0] value;
    while (poll_enable && !finished) begin
      repeat (20 + random_word() % 40) @(posedge apb_clk);
      if (!poll_enable)
        break;
      apb_read(ADDR_KV_BEATS, value);
      check_published("KV_BEATS", value, apb_done_edge, 0);
      apb_read(ADDR_SEGMENTS, value);
      check_published("SEGMENTS", value, apb_done_edge, 1);
      apb_read(ADDR_STATUS, value);
      check_published("STATUS", value, apb_done_edge, 2);
    end
    poll_done = 1'b1;
  endtask

  task automatic start_poller();
    poll_enable = 1'b1;
    poll_done = 1'b0;
    fork
      apb_poller();
    join_none
  endtask

  task automatic stop_poller();
    poll_enable = 1'b0;
    while (!poll_done)
      @(posedge apb_clk);
  endtask

  // resets
  function automatic realtime core_phase();
    return (period_ps * (10 + random_word() % 30) / 100) / 1000.0;
  endfunction

  task automatic core_reset_now(input int low_edges);
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    #(core_phase());
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_now(input int low_edges);
    apb_rst_n = 1'b0;
    repeat (low_edges) @(posedge apb_clk);
    #(1.0 + (random_word() % 30) / 10.0);
    apb_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_edges);
    @(posedge clk);
    #(core_phase());
    core_reset_now(low_edges);
  endtask

  task automatic apb_reset_pulse(input int low_edges);
    @(posedge apb_clk);
    #(1.0 + (random_word() % 30) / 10.0);
    apb_reset_now(low_edges);
  endtask

  task automatic wait_core_open();
    while (!core_released || cycle < core_e1 + 5)
      @(posedge clk);
  endtask

  task automatic wait_core_closed();
    while (!core_closed)
      @(posedge clk);
  endtask

  // Restart the input stream inside a reset, after the port has closed.
  task automatic restart_stream(input int index, input int stop);
    wait_core_closed();
    restart_request = index;
    stream_stop = stop;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_segments(input int count);
    while (segments_since_reset < count && !finished)
      @(posedge clk);
  endtask

  task automatic wait_kv_take();
    do begin
      @(posedge clk);
      #(drive_delay / 2);
    end while (last_kv_edge != cycle && !finished);
  endtask

  task automatic wait_stream(input int index);
    while (stream_next < index && !finished)
      @(posedge clk);
  endtask

  task automatic wait_out_segments(input int count);
    while (out_segment < count && !finished)
      @(posedge clk);
  endtask

  // Wait until a core_reset_pulse(6) started now is released offset cycles,
  // modulo 64, after the previous release.
  task automatic align_release(input int offset);
    do begin
      @(posedge clk);
      #(drive_delay / 2);
    end while ((cycle + 8 - core_e1) % RELEASE_PERIOD != offset);
  endtask

  // case files
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string folder;
    int index;
    int segment;
    int length;
    int blocks;
    int kv_total;
    int rows_total;
    int row;
    logic [255:0] beat;
    logic [255:0] starts;
    int start_of_middle;

    folder = {"tests/cases/", test_name, "/"};
    require_file({folder, "counts.hex"});
    require_file({folder, "in.hex"});
    require_file({folder, "fwd.hex"});
    require_file({folder, "out.hex"});
    require_file({folder, "seg.hex"});
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "seg.hex"}, segment_words);
    $readmemh({folder, "in.hex"}, in_memory);
    $readmemh({folder, "fwd.hex"}, fwd_memory);
    $readmemh({folder, "out.hex"}, out_memory);

    input_beats = counts[0];
    expected_rows = counts[1];
    expected_kv_beats = counts[2];
    segment_count = counts[3];
    option_word = counts[4];
    if (input_beats > MAX_BEATS || expected_rows > MAX_ROWS || segment_count > MAX_SEGMENTS
        || expected_kv_beats > MAX_BEATS) begin
      fail("case is larger than the bench's tables");
      finish_run();
    end

    // segments as the header decoder sees them
    index = 0;
    segment = 0;
    kv_total = 0;
    while (index < input_beats) begin
      beat = in_memory[index];
      length = beat[24:16];
      if (beat[15:0] == 16'hA77E && length >= 1 && length <= 256 && segment < MAX_SEGMENTS) begin
        blocks = (length + 15) / 16;
        segment_first[segment] = index;
        segment_length[segment] = length;
        segment_blocks[segment] = blocks;
        for (int offset = 0; offset < 8 + 96 * blocks; offset++) begin
          if (index + offset < MAX_BEATS)
            beat_kind[index + offset] = offset == 0 ? BEAT_START : offset < 8 ? BEAT_HEADER
                                        : offset < 8 + 32 * blocks ? BEAT_QUERY : BEAT_KV;
        end

        // only the middle block of nine splits, and only with two unskipped tiles or more
        segment_split_block[segment] = -1;
        if (blocks == 9) begin
          starts = in_memory[index + 1] | 256'd1;
          start_of_middle = 0;
          for (int token = 0; token <= 64; token++)
            if (starts[token])
              start_of_middle = token;
          if (4 - (start_of_middle >> 4) + 1 >= 2)
            segment_split_block[segment] = 4;
        end

        kv_total += 64 * blocks;
        index += 8 + 96 * blocks;
        segment++;
      end else begin
        beat_kind[index] = BEAT_BAD;
        bad_beats++;
        index++;
      end
    end
    if (index != input_beats || segment != segment_count)
      fail($sformatf("in.hex holds %0d segments in %0d beats, counts.hex says %0d in %0d", segment, index,
                     segment_count, input_beats));
    if (kv_total != expected_kv_beats)
      fail($sformatf("in.hex holds %0d K/V beats, counts.hex says %0d", kv_total, expected_kv_beats));

    rows_total = 0;
    for (segment = 0; segment < segment_count; segment++) begin
      segment_rows[segment] = segment_words[segment][15:0];
      rows_total += segment_rows[segment];
      if (segment_words[segment][31:16] != segment_length[segment])
        fail($sformatf("seg.hex gives L = %0d for segment %0d, in.hex %0d", segment_words[segment][31:16], segment,
                       segment_length[segment]));
    end
    if (rows_total != expected_rows)
      fail($sformatf("seg.hex gives %0d rows, counts.hex %0d", rows_total, expected_rows));

    for (segment = 0; segment < MAX_SEGMENTS; segment++)
      for (row = 0; row < 256; row++)
        row_line[segment][row] = -1;
    for (int line = 0; line < expected_rows; line++) begin
      segment = out_memory[line][2095:2088];
      row = out_memory[line][2087:2080];
      if (segment >= segment_count || row >= segment_length[segment])
        fail($sformatf("out.hex line %0d names segment %0d row %0d", line, segment, row));
      else if (row_line[segment][row] >= 0)
        fail($sformatf("out.hex names segment %0d row %0d twice", segment, row));
      else
        row_line[segment][row] = line;
    end

    $display("case %s: %0d segments, %0d input beats (%0d bad), %0d rows, %0d K/V beats, option %08h", test_name,
             segment_count, input_beats, bad_beats, expected_rows, expected_kv_beats, option_word);
  endtask

  // watchdog
  int last_progress = 0;
  int progress_count = 0;

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (in_took || (s_out_valid && s_out_ready) || (s_fwd_valid && s_fwd_ready) || !rst_n) begin
        last_progress = cycle;
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: no verdict after %0d cycles", cycle_limit));
        finish_run();
      end
      if (cycle - last_progress > 100000) begin
        fail("watchdog: no transfer on in_, out_ or fwd_ for 100000 cycles");
        finish_run();
      end
      if (error_count > MAX_ERRORS) begin
        $display("stopping after %0d errors", MAX_ERRORS);
        finish_run();
      end
    end
  end

  // checks after the traffic
  task automatic check_drained();
    repeat (100) @(posedge clk);
    if (forward_count != 0)
      fail($sformatf("%0d K/V beats never left on fwd_", forward_count));
    if (compare_fwd_file && forward_seen != expected_kv_beats)
      fail($sformatf("%0d beats left on fwd_, fwd.hex has %0d", forward_seen, expected_kv_beats));
    if (out_checking) begin
      if (out_segment != segment_count)
        fail($sformatf("%0d of %0d segments completed", out_segment, segment_count));
      for (int segment = 0; segment < segment_count; segment++)
        if (rows_done[segment] != segment_rows[segment])
          fail($sformatf("segment %0d: %0d of %0d rows left", segment, rows_done[segment], segment_rows[segment]));
    end
    if (rows_open != 0)
      fail($sformatf("%0d rows left only part of their beats", rows_open));
  endtask

  task automatic check_registers(input bit header_error, input bit interval_known);
    repeat (2 * PUBLISH_AGE + 6) @(posedge apb_clk);
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL");
    apb_expect(ADDR_STATUS, {29'd0, header_error, 2'b00}, 32'h7, "STATUS");
    apb_expect(ADDR_SEGMENTS, segments_since_reset, '1, "SEGMENTS");
    apb_expect(ADDR_HEADER_ERRORS, bad_since_reset, '1, "HEADER_ERRORS");
    apb_expect(ADDR_KV_BEATS, kv_since_reset, '1, "KV_BEATS");
    if (interval_known && previous_done_edge >= 0)
      apb_expect(ADDR_INTERVAL, last_done_edge - previous_done_edge, '1, "INTERVAL");
  endtask

  task automatic send_all(input int percent);
    valid_percent = percent;
    stream_stop = input_beats;
    wait_segments(segment_count);
    wait_stream(input_beats);
  endtask

  // runs
  task automatic run_plain();
    start_poller();
    send_all(100);
    stop_poller();
    check_drained();
    check_registers(bad_beats > 0, 1'b1);
  endtask

  task automatic run_workload();
    run_plain();
    if (segment_count >= 3)
      $display("FIGURE segment_cycles %0d", segment_done_edge[2] - segment_done_edge[1]);
    else
      fail("the workload needs three segments");
    $display("FIGURE forward_latency %0d", forward_latency_max);
  endtask

  task automatic run_west_stall();
    pause_index = option_word > 0 ? option_word : kv_first(0) + 32 * segment_blocks[0];
    pause_left = 3000;
    run_plain();
    if (pause_left != 0)
      fail("the input pause did not happen");
  endtask

  task automatic run_backpressure();
    int stall_kv;
    int stalls_before;

    // random traffic on every port
    valid_percent = 60;
    out_ready_percent = 50;
    fwd_ready_percent = 70;
    start_poller();
    stream_stop = segment_first[1];
    wait_stream(segment_first[1]);

    // one forward stall in steady traffic
    valid_percent = 80;
    fwd_ready_percent = 100;
    stream_stop = input_beats;
    stall_kv = kv_first(1) + 30;
    wait_stream(stall_kv);
    stalls_before = stall_count;
    wait_kv_take();
    // a beat taken now reaches the east buffer inside the stall
    repeat (3) @(posedge clk);
    fwd_stall_left = 3;
    stall_start_edge = cycle;
    wait_segments(segment_count);
    wait_stream(input_beats);
    out_ready_percent = 100;
    stop_poller();
    check_drained();
    check_registers(1'b0, 1'b1);

    $display("FIGURE drained_forward_latency %0d", watched_latency_max);
    if (watched_after_stall == 0)
      fail("no K/V beat was taken with the east buffer empty after the stall");
    if (stall_count == stalls_before)
      fail("the forward stall caught no waiting beat");
  endtask

  task automatic run_errors_apb();
    int takes;
    int header_edge;

    // registers after reset
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID");
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL");
    apb_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS");
    apb_expect(ADDR_SEGMENTS, 0, '1, "SEGMENTS");
    apb_expect(ADDR_HEADER_ERRORS, 0, '1, "HEADER_ERRORS");
    apb_expect(ADDR_INTERVAL, 0, '1, "INTERVAL");
    apb_expect(ADDR_KV_BEATS, 0, '1, "KV_BEATS");

    // read-only and unmapped addresses
    apb_write(ADDR_ID, 32'h1234_5678);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_SEGMENTS, 32'h0000_0055);
    apb_write(ADDR_KV_BEATS, 32'h0000_00AA);
    apb_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    apb_expect(ADDR_SEGMENTS, 0, '1, "SEGMENTS after a write");
    apb_expect(ADDR_KV_BEATS, 0, '1, "KV_BEATS after a write");
    apb_expect_unmapped(1'b0, 8'h1C);
    apb_expect_unmapped(1'b0, 8'hFC);
    apb_expect_unmapped(1'b0, 8'h80);
    apb_expect_unmapped(1'b0, 8'h06);
    apb_expect_unmapped(1'b1, 8'h20);
    apb_expect_unmapped(1'b1, 8'h44);
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after unmapped writes");

    // CTRL
    apb_write(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL after writing 0");
    apb_write(ADDR_CTRL, 32'h3);
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after writing ENABLE and CLEAR");

    // bad headers, then the first segment
    stream_stop = segment_first[1];
    wait_stream(segment_first[1]);
    repeat (200) @(posedge clk);
    apb_expect(ADDR_STATUS, {29'd0, bad_beats > 0, 2'b10}, 32'h7, "STATUS with a segment in progress");
    apb_expect(ADDR_HEADER_ERRORS, bad_beats, '1, "HEADER_ERRORS");

    // ENABLE = 0 holds the next header, the segment in progress completes
    apb_write(ADDR_CTRL, 32'h0);
    repeat (20) @(posedge clk);
    takes = in_takes;
    stream_stop = input_beats;
    wait_segments(1);
    repeat (400) @(posedge clk);
    if (in_takes != takes)
      fail("a header was taken with CTRL.ENABLE = 0");
    repeat (2 * PUBLISH_AGE + 6) @(posedge apb_clk);
    apb_expect(ADDR_SEGMENTS, 1, '1, "SEGMENTS after one segment");
    apb_expect(ADDR_KV_BEATS, 64 * segment_blocks[0], '1, "KV_BEATS after one segment");
    apb_expect(ADDR_STATUS, {29'd0, bad_beats > 0, 2'b00}, 32'h7, "STATUS between segments");
    apb_expect(ADDR_HEADER_ERRORS, bad_beats, '1, "HEADER_ERRORS");
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL");
    if (in_takes != takes)
      fail("a header was taken with CTRL.ENABLE = 0");

    // ENABLE = 1 lets it in
    apb_write(ADDR_CTRL, 32'h1);
    header_edge = cycle;
    while (in_takes == takes && cycle < header_edge + 200)
      @(posedge clk);
    if (in_takes == takes)
      fail("the held header was not taken after CTRL.ENABLE = 1");
    wait_stream(kv_first(1) + 64);
    repeat (200) @(posedge clk);
    apb_expect(ADDR_STATUS, {29'd0, bad_beats > 0, 2'b10}, 32'h7, "STATUS with the second segment in progress");

    wait_segments(segment_count);
    check_drained();
    check_registers(bad_since_reset > 0, 1'b1);

    // CLEAR
    apb_write(ADDR_CTRL, 32'h3);
    repeat (2 * PUBLISH_AGE + 6) @(posedge apb_clk);
    apb_expect(ADDR_SEGMENTS, 0, '1, "SEGMENTS after CLEAR");
    apb_expect(ADDR_HEADER_ERRORS, 0, '1, "HEADER_ERRORS after CLEAR");
    apb_expect(ADDR_KV_BEATS, 0, '1, "KV_BEATS after CLEAR");
    apb_expect(ADDR_INTERVAL, 0, '1, "INTERVAL after CLEAR");
    apb_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after CLEAR");
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL after CLEAR");
  endtask

  // One core reset at the minimum length, with the interrupted segment resent.
  task automatic core_reset_episode(input string phase, input int resend, input int stop);
    fork
      core_reset_pulse(6);
      restart_stream(resend, stop);
    join
    wait_core_open();
    while (first_take_after_release < 0 && cycle < core_e1 + 400)
      @(posedge clk);
    $display("core reset %s: E0 at edge %0d, first in_ transfer at E1+%0d", phase, core_e0, first_take_after_release);
    if (first_take_after_release < 0)
      fail($sformatf("nothing taken on in_ after the core reset %s", phase));
  endtask

  // The bench resends segment 1 after each interrupting reset, and after the last
  // reset it sends every segment again, so the checked rows are those of the case.
  task automatic run_reset_core();
    logic [31:0] published;
    logic [31:0] published_segments;
    int takes;
    int release_edge;

    // first segment, cleanly
    out_checking = 1'b1;
    reset_out_checker();
    stream_stop = segment_end(0);
    wait_segments(1);
    repeat (2 * PUBLISH_AGE + 6) @(posedge apb_clk);
    apb_expect(ADDR_SEGMENTS, 1, '1, "SEGMENTS before the core reset");
    out_checking = 1'b0;
    compare_fwd_file = 1'b0;

    // long reset while segment 1 computes, with APB access inside
    stream_stop = segment_end(1);
    wait_stream(segment_end(1));
    repeat (600) @(posedge clk);
    apb_read(ADDR_KV_BEATS, published);
    if (published != kv_since_reset)
      fail($sformatf("KV_BEATS reads %0d before the reset, %0d were taken", published, kv_since_reset));
    apb_read(ADDR_SEGMENTS, published_segments);
    fork
      begin
        @(posedge clk);
        #(core_phase());
        rst_n = 1'b0;
      end
      restart_stream(segment_first[1], segment_end(1));
    join
    repeat (4) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET in a core reset");
    apb_expect(ADDR_SEGMENTS, published_segments, '1, "SEGMENTS in a core reset");
    apb_expect(ADDR_KV_BEATS, published, '1, "KV_BEATS in a core reset");
    apb_write(ADDR_CTRL, 32'h2);
    apb_expect(ADDR_CTRL, 32'h0, 32'h3, "CTRL written in a core reset");
    apb_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET in a core reset");
    @(posedge clk);
    #(core_phase());
    rst_n = 1'b1;
    wait_core_open();
    release_edge = cycle;
    takes = in_takes;
    repeat (400) @(posedge clk);
    if (in_takes != takes)
      fail("a header was taken after the core reset with CTRL.ENABLE = 0 written during it");
    repeat (2 * PUBLISH_AGE + 6) @(posedge apb_clk);
    apb_expect(ADDR_STATUS, 32'h0, 32'h7, "STATUS after the core reset");
    apb_expect(ADDR_SEGMENTS, 0, '1, "SEGMENTS after the core reset");
    apb_expect(ADDR_KV_BEATS, 0, '1, "KV_BEATS after the core reset");
    apb_write(ADDR_CTRL, 32'h1);
    while (in_takes == takes && cycle < release_edge + 2000)
      @(posedge clk);
    if (in_takes == takes)
      fail("the held header was not taken after CTRL.ENABLE = 1");

    // header beats
    wait_stream(segment_first[1] + 3);
    core_reset_episode("in the header", segment_first[1], segment_end(1));

    // query beats
    wait_stream(segment_first[1] + 8 + 20);
    core_reset_episode("in the Q beats", segment_first[1], segment_end(1));

    // K/V beats with the east buffer holding beats
    wait_stream(kv_first(1) + 20);
    fwd_stall_left = 6;
    repeat (4) @(posedge clk);
    core_reset_episode("in the K/V beats with fwd_ready low", segment_first[1], segment_end(1));

    // next segment's header and Q loaded early
    stream_stop = kv_first(2);
    wait_stream(kv_first(2));
    repeat (100) @(posedge clk);
    core_reset_episode("with the next Q loaded", segment_first[1], segment_end(1));

    // drain, with out_ready random
    wait_stream(segment_end(1));
    while (!out_valid)
      @(posedge clk);
    out_ready_percent = 50;
    repeat (12) @(posedge clk);
    while (!out_valid)
      @(posedge clk);
    check_after_reset = 1'b1;
    align_release(RELEASE_OFFSETS[0]);
    core_reset_episode("in the drain", segment_first[0], segment_end(0));
    out_ready_percent = 100;

    // the case again, with a core reset in the idle time after each of the
    // first segments
    for (int segment = 0; segment + 1 < segment_count && segment + 1 < $size(RELEASE_OFFSETS); segment++) begin
      wait_out_segments(segment + 1);
      while (forward_count != 0 && !finished)
        @(posedge clk);
      align_release(RELEASE_OFFSETS[segment + 1]);
      core_reset_pulse(6);
      wait_core_open();
      $display("idle core reset after segment %0d: released %0d cycles after the previous release", segment,
               core_e1 - core_e1_before);
      stream_stop = segment_end(segment + 1);
    end
    stream_stop = input_beats;
    wait_out_segments(segment_count);
    wait_stream(input_beats);
    check_drained();
    check_registers(1'b0, 1'b1);
  endtask

  // APB resets swept over sixteen APB cycles after a CTRL write, with the core running.
  task automatic run_reset_apb();
    logic [31:0] value;
    bit slave_error;
    bit completed;

    out_checking = 1'b1;
    reset_out_checker();
    stream_stop = input_beats;
    valid_percent = 100;

    for (int offset = 0; offset < 16; offset++) begin
      apb_write(ADDR_CTRL, offset % 2);
      repeat (offset) @(posedge apb_clk);
      if (offset % 4 == 3) begin
        // Reset in the middle of an access. It completes at E0 + 2 when its setup
        // edge is E0, and is abandoned when the port closes first.
        fork
          begin
            repeat ((offset / 4) % 2) @(posedge apb_clk);
            apb_access(1'b0, ADDR_STATUS, '0, value, slave_error, completed);
          end
          apb_reset_pulse(6);
        join
      end else begin
        apb_reset_pulse(6);
      end

      // access in the first cycle after release
      apb_expect(ADDR_CTRL, 32'h1, 32'h3, $sformatf("CTRL in the first cycle after APB reset %0d", offset));
      publish_valid_from = apb_e1 + 2 * PUBLISH_AGE;
      repeat (2 * PUBLISH_AGE + 4) @(posedge apb_clk);
      apb_expect(ADDR_STATUS, 32'h0, 32'h1, "STATUS.CORE_RESET after an APB reset");
      apb_read(ADDR_KV_BEATS, value);
      check_published("KV_BEATS", value, apb_done_edge, 0);
      apb_read(ADDR_SEGMENTS, value);
      check_published("SEGMENTS", value, apb_done_edge, 1);
    end

    wait_segments(segment_count);
    wait_stream(input_beats);
    check_drained();
    check_registers(1'b0, 1'b1);
  endtask

  // Both resets together from random traffic. The interrupted traffic is discarded and
  // the case is sent again after the last reset.
  task automatic both_resets(input int mode, input int resend, input int stop);
    logic [31:0] value;
    bit slave_error;
    bit completed;
    realtime phase;

    @(posedge clk);
    #(core_phase());
    // keep the pin change clear of an APB edge
    phase = $realtime - 3.3;
    phase = phase - 10.0 * $floor(phase / 10.0);
    if (phase < 0.2 || phase > 9.8)
      #0.5;
    fork
      begin
        case (mode)
          0: core_reset_now(6);
          1: begin
            rst_n = 1'b0;
            repeat (6) @(posedge apb_clk);
            @(posedge clk);
            #(core_phase());
            rst_n = 1'b1;
          end
          default: begin
            #(3.0);
            core_reset_now(6);
          end
        endcase
      end
      apb_reset_now(6);
      apb_access(1'b0, ADDR_KV_BEATS, '0, value, slave_error, completed);
      restart_stream(resend, stop);
    join
    apb_expect(ADDR_CTRL, 32'h1, 32'h3, "CTRL in the first cycle after both resets");
    publish_valid_from = apb_e1 + 2 * PUBLISH_AGE;
    wait_core_open();
  endtask

  task automatic run_reset_both();
    int wait_cycles;

    out_checking = 1'b0;
    compare_fwd_file = 1'b0;
    valid_percent = 70;
    out_ready_percent = 60;
    fwd_ready_percent = 80;
    stream_stop = input_beats;

    for (int episode = 0; episode < 3; episode++) begin
      wait_cycles = episode == 0 ? 100 + random_word() % 300 : episode == 1 ? 1500 + random_word() % 2000 : 0;
      repeat (wait_cycles) @(posedge clk);
      if (episode == 2) begin
        while (!out_valid)
          @(posedge clk);
        repeat (random_word() % 20) @(posedge clk);
      end
      if (episode == 2) begin
        valid_percent = 100;
        out_ready_percent = 100;
        fwd_ready_percent = 100;
        check_after_reset = 1'b1;
      end
      both_resets(episode, segment_first[0], input_beats);
      $display("both resets, mode %0d: core E0 at edge %0d, APB E0 at APB edge %0d", episode, core_e0, apb_e0);
    end

    send_all(100);
    check_drained();
    check_registers(1'b0, 1'b1);
  endtask

  // main sequence
  initial begin : main
    logic [31:0] seed;
    int run_cycles;

    for (int entry = 0; entry < HISTORY; entry++) begin
      history_kv[entry] = 0;
      history_segments[entry] = 0;
      history_busy[entry] = 1'b0;
    end
    reset_out_checker();

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    for (int position = 0; position < test_name.len(); position++)
      random_state = random_state * 31 + test_name[position];
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {seed, seed};
    void'(random_word());
    load_case();

    run_cycles = 40000;
    for (int segment = 0; segment < segment_count; segment++)
      run_cycles += 2048 * (2 * segment_blocks[segment] + 10) + 3000;
    cycle_limit = run_cycles + (test_name == "west_stall" ? 3000 : 0)
                  + (test_name.substr(0, 4) == "reset" ? 60000 : 0);

    // power-on reset, APB first
    repeat (8) @(posedge apb_clk);
    #(apb_drive_delay);
    apb_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #(core_phase());
    rst_n = 1'b1;
    wait_core_open();
    while (!apb_released || apb_cycle < apb_e1 + 5)
      @(posedge apb_clk);
    publish_valid_from = apb_cycle + 2 * PUBLISH_AGE;
    out_checking = 1'b1;

    case (test_name)
      "workload": run_workload();
      "west_stall": run_west_stall();
      "backpressure": run_backpressure();
      "errors_apb": run_errors_apb();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      default: run_plain();
    endcase

    $display("run %s: %0d cycles, %0d K/V beats forwarded, largest forward latency %0d, %0d published values checked",
             test_name, cycle, forward_seen, forward_latency_max, published_checks);
    finish_run();
  end

endmodule
