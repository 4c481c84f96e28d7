// Takes the west input stream. Every beat lands in the capture register at the
// pins and leaves it in the next cycle: header beats go to the header
// registers, Q beats to a two-entry queue that sends each beat as two halves
// over the crossbar's K port, and K/V beats to the banks and the forward path.
// in_ready is a register, so it is worked out one cycle ahead for both cases,
// a beat taken at this edge or not, and in_valid only picks between the two.
module kv_input
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  // west stream
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,

  // control and status
  input  logic enable,
  input  logic clear,
  input  logic segment_done,
  output logic busy,
  output logic header_error,
  output logic [31:0] header_errors,
  output logic [31:0] kv_beats,

  // header
  output logic header_done,
  output logic header_seg,
  output logic [8:0] length,
  output logic [255:0] doc_starts,
  output logic [47:0][31:0] scales,
  output logic [1:0][8:0] seg_rows,
  input  logic release_header,

  // banks and forward path
  output logic [255:0] beat_data,
  output logic kv_valid,
  input  logic take_ok,
  input  logic write_ahead,
  output logic bank_write_value,
  output logic bank_write_half,
  output logic [7:0] bank_write_addr,

  // bank hand-over
  input  logic kv_idle,
  input  logic reads_idle,
  output logic bank_seg,
  output logic [4:0] blocks_loaded,

  // query routing
  output logic [3:0] query_block,
  input  logic route_ready,
  input  logic [3:0] route_tag,
  input  logic [3:0] route_mask,
  input  logic [3:0] route_slot,
  input  logic route_qsel,
  output logic query_done,
  output logic [3:0] query_done_block,
  input  logic [3:0] q_free,
  output logic [3:0] q_send,
  output logic [3:0] q_slot,
  output logic [5:0] q_addr,
  output logic q_part,
  output logic [3:0] word_select_next,
  output logic [3:0][127:0] q_words
);

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_QUERY = 2'd1;
  localparam logic [1:0] PHASE_KV = 2'd2;

  logic take;

  assign take = in_valid & in_ready;

  // capture register
  logic beat_valid;
  logic [1:0] beat_phase;
  logic [9:0] beat_count;

  // position of the next beat
  logic [1:0] phase;
  logic [9:0] count;
  logic [9:0] query_last;
  logic [9:0] kv_last;

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_phase <= phase;
    beat_count <= count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // header beat 0 check
  logic header_beat;
  logic first_beat;
  logic [8:0] new_length;
  logic [3:0] new_last_block;
  logic length_ok;
  logic header_good;
  logic header_bad;

  assign header_beat = beat_valid & (beat_phase == PHASE_HEADER);
  assign first_beat = header_beat & (beat_count[2:0] == 3'd0);
  assign new_length = beat_data[24:16];
  assign new_last_block = 4'((new_length - 9'd1) >> 4);
  assign length_ok = (new_length != 9'd0) & ~(new_length[8] & |new_length[7:0]);
  assign header_good = first_beat & (beat_data[15:0] == HEADER_MAGIC) & length_ok;
  assign header_bad = first_beat & ~((beat_data[15:0] == HEADER_MAGIC) & length_ok);

  // position update
  logic [1:0] phase_next;
  logic [9:0] count_next;

  always_comb begin
    phase_next = phase;
    count_next = count;
    if (header_bad) begin
      phase_next = PHASE_HEADER;
      count_next = 10'd0;
    end else if (take) begin
      count_next = count + 10'd1;
      if (phase == PHASE_HEADER && count[2:0] == 3'd7) begin
        phase_next = PHASE_QUERY;
        count_next = 10'd0;
      end
      if (phase == PHASE_QUERY && count == query_last) begin
        phase_next = PHASE_KV;
        count_next = 10'd0;
      end
      if (phase == PHASE_KV && count == kv_last) begin
        phase_next = PHASE_HEADER;
        count_next = 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
      count <= 10'd0;
    end else begin
      phase <= phase_next;
      count <= count_next;
    end
  end

  // header registers
  logic header_free;
  logic [1:0] outstanding;
  logic done_seg;

  always_ff @(posedge clk) begin
    if (header_good) begin
      length <= new_length;
      seg_rows[~header_seg] <= new_length;
      query_last <= {1'b0, new_last_block, 5'b11111};
      kv_last <= {new_last_block, 6'b111111};
    end
  end

  // Header beats 1 to 7 are kept whole: the bitmap, then eight scales a beat.
  logic [255:0] header_store [1:7];

  for (genvar beat = 1; beat < 8; beat++) begin : g_header
    logic beat_clock;
    logic [255:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(header_beat & (beat_count[2:0] == 3'(beat))),
      .test_enable(scan_en),
      .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored <= beat_data;
    end

    assign header_store[beat] = stored;
  end

  assign doc_starts = header_store[1] | 256'd1;

  for (genvar scale = 0; scale < 48; scale++) begin : g_scale
    assign scales[scale] = header_store[2 + scale / 8][32 * (scale % 8) +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_seg <= 1'b0;
      header_free <= 1'b1;
      header_done <= 1'b0;
      outstanding <= 2'b00;
      done_seg <= 1'b1;
    end else begin
      header_done <= header_beat & (beat_count[2:0] == 3'd7);
      if (header_good) begin
        header_seg <= ~header_seg;
        header_free <= 1'b0;
      end else if (release_header) begin
        header_free <= 1'b1;
      end
      if (header_good) begin
        outstanding[~header_seg] <= 1'b1;
      end
      if (segment_done) begin
        outstanding[done_seg] <= 1'b0;
        done_seg <= ~done_seg;
      end
    end
  end

  assign busy = |outstanding;

  // K/V beats
  logic handover_done;
  logic handover_now;

  assign kv_valid = beat_valid & (beat_phase == PHASE_KV);
  assign bank_write_value = beat_count[5];
  assign bank_write_half = beat_count[0];
  assign bank_write_addr = {beat_count[9:6], beat_count[4:1]};

  // The banks change hands once the K/V beats of the new segment are next
  // and no partition has a read of the old segment left or in flight.
  assign handover_now = (phase == PHASE_KV) & ~handover_done & kv_idle & reads_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handover_done <= 1'b0;
      bank_seg <= 1'b0;
      blocks_loaded <= 5'd0;
    end else begin
      if (header_good) begin
        handover_done <= 1'b0;
      end else if (handover_now) begin
        handover_done <= 1'b1;
      end
      if (handover_now) begin
        bank_seg <= header_seg;
        blocks_loaded <= 5'd0;
      end else if (kv_valid && beat_count[5:0] == 6'd63) begin
        blocks_loaded <= {1'b0, beat_count[9:6]} + 5'd1;
      end
    end
  end

  // counters
  logic header_rejected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_rejected <= 1'b0;
    end else begin
      header_rejected <= header_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      header_error <= 1'b0;
      header_errors <= 32'd0;
      kv_beats <= 32'd0;
    end else begin
      if (header_rejected) begin
        header_error <= 1'b1;
        header_errors <= header_errors + 32'd1;
      end
      if (kv_valid) begin
        kv_beats <= kv_beats + 32'd1;
      end
    end
  end

  // query queue
  logic [255:0] queue_data [0:1];
  logic [3:0] queue_block [0:1];
  logic [3:0] queue_token [0:1];
  logic queue_half [0:1];
  logic queue_read;
  logic queue_write;
  logic [1:0] queue_count;
  logic [1:0] queue_after;
  logic [3:0] word_select;
  logic queue_push;
  logic queue_pop;
  logic head_valid;
  logic [3:0] head_block;
  logic [3:0] head_token;
  logic head_half;
  logic send;

  assign queue_push = beat_valid & (beat_phase == PHASE_QUERY);
  assign head_valid = queue_count != 2'd0;
  assign head_block = queue_block[queue_read];
  assign head_token = queue_token[queue_read];
  assign head_half = queue_half[queue_read];

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic entry_clock;
    logic [255:0] data;
    logic [3:0] block;
    logic [3:0] token;
    logic half;

    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push & (queue_write == 1'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
      block <= beat_count[8:5];
      token <= beat_count[4:1];
      half <= beat_count[0];
    end

    assign queue_data[entry] = data;
    assign queue_block[entry] = block;
    assign queue_token[entry] = token;
    assign queue_half[entry] = half;
  end

  // A beat goes out when the route for its block is known, every partition it
  // goes to has a free slot, and none of their K ports carries a K word now.
  assign send = head_valid & route_ready & (route_tag == head_block) & (&(q_free | ~route_mask));
  assign queue_pop = send & q_part;
  assign queue_after = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      queue_count <= 2'd0;
      q_part <= 1'b0;
      query_done <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_after;
      if (send) begin
        q_part <= ~q_part;
      end
      query_done <= queue_pop & (head_token == 4'd15) & head_half;
    end
  end

  always_ff @(posedge clk) begin
    query_done_block <= head_block;
    word_select <= word_select_next;
  end

  assign query_block = head_block;
  assign q_send = {4{send}} & route_mask;
  assign q_slot = route_slot;
  assign q_addr = {route_qsel, head_token, head_half};

  // The half words go out in the order entry 0 low, entry 0 high, entry 1
  // low, entry 1 high, so a one-hot select just rotates with every send.
  // The crossbar registers the select a cycle ahead and picks the half
  // word itself, in the same AND-OR as the bank words.
  always_comb begin
    if (!rst_n) begin
      word_select_next = 4'b0001;
    end else if (send) begin
      word_select_next = {word_select[2:0], word_select[3]};
    end else begin
      word_select_next = word_select;
    end
  end

  assign q_words[0] = queue_data[0][127:0];
  assign q_words[1] = queue_data[0][255:128];
  assign q_words[2] = queue_data[1][127:0];
  assign q_words[3] = queue_data[1][255:128];

  // in_ready for the next cycle
  logic header_open;
  logic kv_room;
  logic ready_idle;
  logic ready_taken;

  assign header_open = header_free & enable & ~outstanding[~header_seg];
  assign kv_room = (handover_done | handover_now) & take_ok & write_ahead;

  always_comb begin
    ready_idle = 1'b0;
    case (header_bad ? PHASE_HEADER : phase)
      PHASE_HEADER: ready_idle = (header_bad | (count[2:0] == 3'd0)) ? header_open : 1'b1;
      PHASE_QUERY: ready_idle = queue_after <= 2'd1;
      PHASE_KV: ready_idle = kv_room;
      default: ready_idle = 1'b0;
    endcase
  end

  // Header beat 0 is checked in the cycle after it is taken, so in_ready
  // drops for that cycle. A K/V beat is never followed by another at the
  // next edge.
  always_comb begin
    ready_taken = 1'b0;
    case (phase)
      PHASE_HEADER: begin
        if (count[2:0] == 3'd7) begin
          ready_taken = queue_after <= 2'd1;
        end else begin
          ready_taken = count[2:0] != 3'd0;
        end
      end
      PHASE_QUERY: ready_taken = (count == query_last) ? kv_room : (queue_after == 2'd0);
      PHASE_KV: ready_taken = (count == kv_last) & header_open;
      default: ready_taken = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= take ? ready_taken : ready_idle;
    end
  end

endmodule
