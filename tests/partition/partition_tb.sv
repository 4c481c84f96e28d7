// Partition harness: the top's bank crossbar, query loading, command issue
// and a bit-exact check of the result rows
`timescale 1ns / 1ps

module partition_tb;

  import attn_pkg::*;

  localparam int FRAME = FRAME_SLOTS * SLOT_CYCLES;
  localparam int MAX_CYCLES = 400000;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // case files
  string case_dir;
  logic [31:0] config_words [0:7];
  logic [127:0] k_banks [0:1023];
  logic [127:0] v_banks [0:1023];
  logic [271:0] query_writes [0:255];
  logic [143:0] commands [0:127];
  logic [2135:0] expected [0:127];
  int command_count;
  int row_count;
  int write_count;
  int ready_percent;
  logic [1:0] partition;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/k_banks.hex"}, k_banks);
    $readmemh({case_dir, "/v_banks.hex"}, v_banks);
    $readmemh({case_dir, "/query.hex"}, query_writes);
    $readmemh({case_dir, "/commands.hex"}, commands);
    $readmemh({case_dir, "/expected.hex"}, expected);
    partition = config_words[0][1:0];
    command_count = config_words[1];
    row_count = config_words[2];
    write_count = config_words[3];
    ready_percent = config_words[4];
    void'($urandom(config_words[5]));
    if ($test$plusargs("trace")) begin
      $dumpfile({case_dir, ".vcd"});
      $dumpvars(0, partition_tb);
    end
  end

  // DUT
  logic rst_n;
  logic tdm_start;
  logic cmd_valid;
  logic cmd_ready;
  cmd_t cmd_data;
  logic k_req;
  logic [7:0] k_addr;
  logic v_req;
  logic [7:0] v_addr;
  logic kw_kvalid;
  logic kw_qvalid;
  logic kw_qslot;
  logic [5:0] kw_qaddr;
  logic kw_qpart;
  logic [127:0] kw_data;
  logic vw_valid;
  logic [127:0] vw_data;
  logic res_valid;
  logic res_ready;
  logic [127:0] res_data;
  logic [7:0] res_row;
  logic [3:0] res_beat;
  logic [1:0] res_kind;
  logic res_seg;
  logic [63:0] res_stat;
  logic kv_active;
  logic [1:0] q_idle;
  logic [7:0] scan_out;

  attn_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .part_id(partition),
    .tdm_start(tdm_start),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .k_req(k_req),
    .k_addr(k_addr),
    .v_req(v_req),
    .v_addr(v_addr),
    .kw_kvalid(kw_kvalid),
    .kw_qvalid(kw_qvalid),
    .kw_qslot(kw_qslot),
    .kw_qaddr(kw_qaddr),
    .kw_qpart(kw_qpart),
    .kw_data(kw_data),
    .vw_valid(vw_valid),
    .vw_data(vw_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_row(res_row),
    .res_beat(res_beat),
    .res_kind(res_kind),
    .res_seg(res_seg),
    .res_stat(res_stat),
    .kv_active(kv_active),
    .q_idle(q_idle)
  );

  int cycle;
  int errors;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // reset and frame counter, started off the frame so the partition must sync
  int frame_cycle;

  initial begin
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (cycle == 0) begin
      frame_cycle <= 37 % FRAME;
    end else begin
      frame_cycle <= (frame_cycle + 1) % FRAME;
    end
    cycle <= cycle + 1;
  end

  assign tdm_start = frame_cycle == 0;

  // crossbar: a word requested in cycle c is on the port in cycle c + KV_READ_LATENCY
  logic k_pipe_valid [KV_READ_LATENCY];
  logic [127:0] k_pipe_data [KV_READ_LATENCY];
  logic v_pipe_valid [KV_READ_LATENCY];
  logic [127:0] v_pipe_data [KV_READ_LATENCY];
  int slot;
  int k_bank;
  int v_bank;

  assign slot = frame_cycle / SLOT_CYCLES;
  assign k_bank = (slot + partition) % 4;
  assign v_bank = (slot / 16 + partition) % 4;

  always_ff @(posedge clk) begin
    if ((k_req || v_req) && frame_cycle % SLOT_CYCLES != 0) begin
      error($sformatf("bank request in cycle %0d of a slot", frame_cycle % SLOT_CYCLES));
    end
    k_pipe_valid[0] <= k_req;
    k_pipe_data[0] <= k_banks[256 * k_bank + k_addr];
    v_pipe_valid[0] <= v_req;
    v_pipe_data[0] <= v_banks[256 * v_bank + v_addr];
    for (int stage = 1; stage < KV_READ_LATENCY; stage++) begin
      k_pipe_valid[stage] <= k_pipe_valid[stage - 1];
      k_pipe_data[stage] <= k_pipe_data[stage - 1];
      v_pipe_valid[stage] <= v_pipe_valid[stage - 1];
      v_pipe_data[stage] <= v_pipe_data[stage - 1];
    end
  end

  assign vw_valid = v_pipe_valid[KV_READ_LATENCY - 1];
  assign vw_data = v_pipe_data[KV_READ_LATENCY - 1];

  // query halves fill the K port cycles that carry no K word
  int write_index;
  int part_index;
  logic [271:0] write_word;
  logic write_slot_idle;

  assign write_word = query_writes[write_index];
  assign write_slot_idle = q_idle[write_word[264]];

  always_comb begin
    kw_kvalid = k_pipe_valid[KV_READ_LATENCY - 1];
    kw_qvalid = 1'b0;
    kw_qslot = write_word[264];
    kw_qaddr = write_word[261:256];
    kw_qpart = part_index[0];
    kw_data = k_pipe_data[KV_READ_LATENCY - 1];
    if (!kw_kvalid && rst_n && write_index < write_count && (write_slot_idle || part_index == 1)) begin
      kw_qvalid = 1'b1;
      kw_data = part_index == 0 ? write_word[127:0] : write_word[255:128];
    end
  end

  always_ff @(posedge clk) begin
    if (kw_qvalid) begin
      part_index <= 1 - part_index;
      if (part_index == 1) begin
        write_index <= write_index + 1;
      end
    end
  end

  // commands in order, each after the query words it needs
  int command_index;
  int gap;

  assign cmd_data = commands[command_index][111:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      gap <= 0;
    end else if (cmd_valid && cmd_ready) begin
      cmd_valid <= 1'b0;
      command_index <= command_index + 1;
      gap <= $urandom_range(0, 40);
    end else if (!cmd_valid && command_index < command_count) begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (write_index >= int'(commands[command_index][143:112])) begin
        cmd_valid <= 1'b1;
      end
    end
  end

  // results, checked beat by beat in order
  int row_index;
  int beat_index;
  int failed_rows;
  logic row_bad;
  logic held_valid;
  logic [127:0] held_data;
  logic [2135:0] want;

  assign want = expected[row_index];

  always @(posedge clk) begin
    res_ready <= $urandom_range(0, 99) < ready_percent;
    held_valid <= res_valid && !res_ready;
    held_data <= res_data;
    if (held_valid && (!res_valid || res_data != held_data)) begin
      error("result beat changed before it was taken");
    end
    if (res_valid && res_ready) begin
      if (row_index >= row_count) begin
        error("result beat beyond the expected rows");
      end else begin
        if (res_beat != 4'(beat_index) || res_row != want[2135:2128] || res_kind != want[2121:2120] ||
            res_seg != want[2112] || res_stat != want[2111:2048] || res_data != want[128 * beat_index +: 128]) begin
          if (!row_bad) begin
            error($sformatf("row %0d beat %0d: got row %0d beat %0d kind %0d stat %h data %h, want row %0d stat %h data %h",
                            row_index, beat_index, res_row, res_beat, res_kind, res_stat, res_data,
                            want[2135:2128], want[2111:2048], want[128 * beat_index +: 128]));
          end
          row_bad = 1'b1;
        end
        if (beat_index == 15) begin
          failed_rows += int'(row_bad);
          row_bad = 1'b0;
          row_index <= row_index + 1;
          beat_index <= 0;
        end else begin
          beat_index <= beat_index + 1;
        end
      end
    end
  end

  // end of run
  int first_beat;
  int last_beat;

  always_ff @(posedge clk) begin
    if (res_valid && res_ready && first_beat == 0) begin
      first_beat <= cycle;
    end
    if (res_valid && res_ready) begin
      last_beat <= cycle;
    end
  end

  initial begin
    wait (rst_n);
    while (!(row_index >= row_count && command_index >= command_count) && cycle < MAX_CYCLES) begin
      @(posedge clk);
    end
    repeat (400) @(posedge clk);
    if (cycle >= MAX_CYCLES) begin
      error($sformatf("timeout with %0d of %0d rows and %0d of %0d commands", row_index, row_count, command_index, command_count));
    end
    if (kv_active || q_idle != 2'b11 || res_valid) begin
      error($sformatf("not idle at the end: kv_active %b q_idle %b res_valid %b", kv_active, q_idle, res_valid));
    end
    $display("%s: %0d rows, %0d cycles, drain %0d cycles, %0d errors", case_dir, row_count, cycle, last_beat - first_beat, errors);
    $display("%0d passed, %0d failed", row_index - failed_rows,
             row_count - (row_index - failed_rows) + (errors > failed_rows ? 1 : 0));
    $finish;
  end

endmodule
