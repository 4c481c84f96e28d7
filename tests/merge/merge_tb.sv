// Directed testbench of softmax_merge against the cases from gen_vectors.py
`timescale 1ns / 1ps

module merge_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // design under test
  logic rst_n;
  logic port_rst_n;
  logic scan_en = 1'b0;
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [3:0][127:0] res_data;
  logic [3:0][7:0] res_row;
  logic [3:0][3:0] res_beat;
  logic [3:0][1:0] res_kind;
  logic [3:0] res_seg;
  logic [3:0][63:0] res_stat;
  logic [1:0][8:0] seg_rows;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic [7:0] out_row;
  logic [2:0] out_beat;
  logic [31:0] out_lse;
  logic out_last;
  logic segment_done;

  softmax_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_row(res_row),
    .res_beat(res_beat),
    .res_kind(res_kind),
    .res_seg(res_seg),
    .res_stat(res_stat),
    .seg_rows(seg_rows),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_row(out_row),
    .out_beat(out_beat),
    .out_lse(out_lse),
    .out_last(out_last),
    .segment_done(segment_done)
  );

  // case files
  typedef struct {
    int gap;
    logic seg;
    logic [1:0] kind;
    logic [7:0] row;
    logic [3:0] beat;
    logic [63:0] stat;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    logic [31:0] lse;
    logic [255:0] data;
  } expect_t;

  string folder;
  int ready_percent;
  int seed;
  int reset_cycle;
  int segment_parity [$];
  int segment_rows [$];
  beat_t streams [4][$];
  expect_t expected [logic [18:0]];
  bit received [logic [18:0]];
  int expected_rows;

  function automatic logic [18:0] key(int segment, logic [7:0] row, logic [2:0] beat);
    return {segment[7:0], row, beat};
  endfunction

  task automatic read_case();
    int fd;
    string line;
    string word;
    int first;
    int second;
    fd = $fopen({folder, "/case.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/case.txt", folder);
      $display("0 passed, 1 failed");
      $stop;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      first = 0;
      second = 0;
      void'($sscanf(line, "%s %d %d", word, first, second));
      if (word == "ready") begin
        ready_percent = first;
      end else if (word == "seed") begin
        seed = first;
      end else if (word == "reset") begin
        reset_cycle = first;
      end else if (word == "segment") begin
        segment_parity.push_back(first);
        segment_rows.push_back(second);
      end
    end
    $fclose(fd);
  endtask

  task automatic read_stream(int part);
    int fd;
    string line;
    beat_t item;
    int seg;
    int kind;
    int beat;
    fd = $fopen($sformatf("%s/part%0d.txt", folder, part), "r");
    if (fd == 0) begin
      $display("cannot open %s/part%0d.txt", folder, part);
      $display("0 passed, 1 failed");
      $stop;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%h %h %h %h %h %h %h", item.gap, seg, kind, item.row, beat, item.stat, item.data));
      item.seg = seg[0];
      item.kind = kind[1:0];
      item.beat = beat[3:0];
      streams[part].push_back(item);
    end
    $fclose(fd);
  endtask

  task automatic read_expected();
    int fd;
    string line;
    int segment;
    logic [7:0] row;
    int beat;
    expect_t item;
    fd = $fopen({folder, "/expected.txt"}, "r");
    if (fd == 0) begin
      $display("cannot open %s/expected.txt", folder);
      $display("0 passed, 1 failed");
      $stop;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      void'($sscanf(line, "%h %h %h %h %h", segment, row, beat, item.lse, item.data));
      expected[key(segment, row, beat[2:0])] = item;
      if (beat == 0) begin
        expected_rows++;
      end
    end
    $fclose(fd);
  endtask

  // out_ready pattern
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // partition streams
  int stream_index [4];
  int stream_wait [4];
  longint stream_end [4];
  bit running;

  always @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (!running) begin
        res_valid[part] <= 1'b0;
      end else begin
        if (res_valid[part] && res_ready[part]) begin
          stream_index[part]++;
          stream_end[part] = cycle;
          if (stream_index[part] < streams[part].size()) begin
            stream_wait[part] = streams[part][stream_index[part]].gap;
          end
        end
        if (stream_index[part] < streams[part].size() && stream_wait[part] == 0) begin
          res_valid[part] <= 1'b1;
          res_data[part] <= streams[part][stream_index[part]].data;
          res_row[part] <= streams[part][stream_index[part]].row;
          res_beat[part] <= streams[part][stream_index[part]].beat;
          res_kind[part] <= streams[part][stream_index[part]].kind;
          res_seg[part] <= streams[part][stream_index[part]].seg;
          res_stat[part] <= streams[part][stream_index[part]].stat;
        end else begin
          res_valid[part] <= 1'b0;
          if (stream_wait[part] > 0) begin
            stream_wait[part]--;
          end
        end
      end
    end
  end

  // out_ checks
  int passed;
  int failed;
  int segment;
  int beats_in_segment;
  int beats_of_row [logic [7:0]];
  int errors_of_row [logic [7:0]];
  logic last_taken;
  logic held_valid;
  logic [299:0] held_beat;
  longint cycle;
  bit port_closed;
  longint first_cycle;
  longint last_cycle;
  int beats_taken;

  always_comb begin
    seg_rows = '0;
    if (segment < segment_rows.size()) begin
      seg_rows[segment_parity[segment]] = 9'(segment_rows[segment]);
    end
    if (segment + 1 < segment_rows.size()) begin
      seg_rows[segment_parity[segment + 1]] = 9'(segment_rows[segment + 1]);
    end
  end

  int shown;

  task automatic show(string message);
    if (shown < 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
    shown++;
  endtask

  // a check outside any row counts as one failure
  task automatic fail(string message);
    show(message);
    failed++;
  endtask

  // a beat check marks its row failed
  task automatic fail_row(logic [7:0] row, string message);
    show(message);
    errors_of_row[row]++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (running) begin
      random_state = next_random(random_state);
      out_ready <= (random_state % 100) < 32'(ready_percent);
    end

    // a beat offered and not taken must be held unchanged
    if (held_valid && !(out_valid && {out_data, out_row, out_beat, out_lse, out_last} == held_beat)) begin
      fail("out_ beat changed or withdrawn before it was taken");
    end
    held_valid = out_valid && !out_ready && port_rst_n;
    held_beat = {out_data, out_row, out_beat, out_lse, out_last};

    if (segment_done != last_taken) begin
      fail($sformatf("segment_done is %0d, expected %0d", segment_done, last_taken));
    end
    last_taken = 1'b0;

    // the edge that samples port_rst_n low clears out_valid
    if (port_closed && out_valid) begin
      fail("out_valid high after port_rst_n was sampled low");
    end
    port_closed = !port_rst_n;

    if (out_valid && out_ready && port_rst_n) begin
      check_beat();
    end
  end

  // Beats of different rows interleave. Each row is followed on its own and
  // scored once, when its eighth beat arrives.
  task automatic check_beat();
    logic [18:0] index;
    bit segment_last;
    beats_taken++;
    if (first_cycle < 0) begin
      first_cycle = cycle;
    end
    last_cycle = cycle;
    beats_in_segment++;

    if (!beats_of_row.exists(out_row)) begin
      beats_of_row[out_row] = 0;
      errors_of_row[out_row] = 0;
    end
    if (beats_of_row[out_row] == 8) begin
      fail($sformatf("segment %0d row %0d beat %0d after the row was complete", segment, out_row, out_beat));
    end else begin
      if (32'(out_beat) != beats_of_row[out_row]) begin
        fail_row(out_row, $sformatf("segment %0d row %0d beat %0d arrived as beat %0d of the row", segment, out_row,
                                    out_beat, beats_of_row[out_row]));
      end

      index = key(segment, out_row, out_beat);
      if (!expected.exists(index)) begin
        fail_row(out_row, $sformatf("segment %0d row %0d beat %0d not expected", segment, out_row, out_beat));
      end else if (received.exists(index)) begin
        fail_row(out_row, $sformatf("segment %0d row %0d beat %0d sent twice", segment, out_row, out_beat));
      end else begin
        received[index] = 1'b1;
        if (expected[index].data != out_data || expected[index].lse != out_lse) begin
          fail_row(out_row, $sformatf("segment %0d row %0d beat %0d: data %h lse %h, expected %h lse %h", segment,
                                      out_row, out_beat, out_data, out_lse, expected[index].data, expected[index].lse));
        end
      end
    end

    segment_last = segment < segment_rows.size() && beats_in_segment == 8 * segment_rows[segment];
    if (out_last != segment_last) begin
      fail_row(out_row, $sformatf("out_last is %0d on beat %0d of segment %0d (row %0d beat %0d)", out_last,
                                  beats_in_segment, segment, out_row, out_beat));
    end

    if (beats_of_row[out_row] < 8) begin
      beats_of_row[out_row]++;
      if (beats_of_row[out_row] == 8) begin
        if (errors_of_row[out_row] == 0) begin
          passed++;
        end else begin
          failed++;
        end
      end
    end

    if (out_last) begin
      close_segment();
      last_taken = 1'b1;
    end
  endtask

  // rows begun but not finished when out_last went
  task automatic close_segment();
    foreach (beats_of_row[row]) begin
      if (beats_of_row[row] < 8) begin
        fail($sformatf("segment %0d row %0d has %0d beats at out_last", segment, row, beats_of_row[row]));
      end
    end
    beats_of_row.delete();
    errors_of_row.delete();
    beats_in_segment = 0;
    segment++;
  endtask

  // +trace lists the half rows, joins and replays, to see what a case covers
  bit trace;

  always @(posedge clk) begin
    if (trace && dut.u_join.store_valid && dut.u_join.store_word == 3'd0) begin
      $display("cycle %0d: row %0d %s half goes to the partial SRAM", cycle, dut.u_join.store_row,
               dut.u_join.store_high ? "high" : "low");
    end
    if (trace && dut.u_join.join_start) begin
      $display("cycle %0d: join of slot %0d starts", cycle, dut.u_join.next_slot);
    end
    if (trace && dut.u_join.drop) begin
      $display("cycle %0d: join element %0d dropped, out_ still holds the beat before", cycle,
               dut.u_join.arrived);
    end
  end

  // run
  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/merge/passthrough_rate";
    end
    passed = 0;
    failed = 0;
    shown = 0;
    segment = 0;
    beats_in_segment = 0;
    held_valid = 1'b0;
    last_taken = 1'b0;
    port_closed = 1'b0;
    reset_cycle = 0;
    cycle = 0;
    first_cycle = -1;
    last_cycle = 0;
    beats_taken = 0;
    expected_rows = 0;
    running = 1'b0;
    out_ready = 1'b0;
    res_valid = 4'd0;
    for (int part = 0; part < 4; part++) begin
      stream_index[part] = 0;
      stream_wait[part] = 0;
      stream_end[part] = 0;
    end

    read_case();
    for (int part = 0; part < 4; part++) begin
      read_stream(part);
      if (streams[part].size() > 0) begin
        stream_wait[part] = streams[part][0].gap;
      end
    end
    read_expected();
    random_state = 32'(seed) | 32'd1;

    // reset as the top's synchroniser releases it, port one cycle after logic
    rst_n = 1'b0;
    port_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    port_rst_n <= 1'b1;
    running = 1'b1;

    // A reset in the run closes the port a cycle before the logic, as the
    // synchroniser does, and then the whole case is sent again.
    if (reset_cycle > 0) begin
      while (cycle < reset_cycle) begin
        @(posedge clk);
      end
      running = 1'b0;
      port_rst_n <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (6) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
      port_rst_n <= 1'b1;
      $display("reset at cycle %0d after %0d beats of segment %0d", reset_cycle, beats_in_segment, segment);
      for (int part = 0; part < 4; part++) begin
        stream_index[part] = 0;
        stream_wait[part] = streams[part].size() > 0 ? streams[part][0].gap : 0;
      end
      received.delete();
      beats_of_row.delete();
      errors_of_row.delete();
      segment = 0;
      beats_in_segment = 0;
      passed = 0;
      beats_taken = 0;
      first_cycle = -1;
      running = 1'b1;
    end

    while (segment < segment_rows.size() && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // the closing checks are always shown
    shown = 0;
    if (segment < segment_rows.size()) begin
      fail($sformatf("timed out in segment %0d after %0d beats", segment, beats_in_segment));
    end
    if (received.size() < 8 * expected_rows) begin
      show($sformatf("%0d of %0d rows received", received.size() / 8, expected_rows));
      failed += expected_rows - received.size() / 8;
    end
    if (out_valid) begin
      fail("out_valid still high after the last segment");
    end

    $display("%s: %0d out_ beats in cycles %0d to %0d, partition streams done at %0d %0d %0d %0d", folder,
             beats_taken, first_cycle, last_cycle, stream_end[0], stream_end[1], stream_end[2], stream_end[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $stop;
    end
    $finish;
  end

endmodule
