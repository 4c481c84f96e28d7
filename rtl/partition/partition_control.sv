// Command queue, frame timing and row sequencing of the partition.
// Tile and drain commands wait in a one-entry queue and run in order. A tile
// starts at a frame start and puts one row a frame into the score stage, and
// each row then moves on to the softmax and value stages at the next two frame
// starts. A drain starts once every row has left the value stage, and a tile
// after a drain waits until the drain has released the shared units.
module partition_control
  import partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             part_id,
  input  logic                   tdm_start,

  // command port, valid and data registered at the pins
  input  logic                   cmd_valid,
  input  attn_pkg::cmd_t         cmd_data,
  output logic                   cmd_ready,

  output logic [PHASE_WIDTH-1:0] phase,

  // bank requests
  output logic                   k_req,
  output logic [7:0]             k_addr,
  output logic                   v_req,
  output logic [7:0]             v_addr,

  // query reads
  output logic                   query_read,
  output logic                   query_read_slot,
  output logic [5:0]             query_read_address,
  output logic                   query_read_half,

  // row in its score frame
  output logic [31:0]            score_sqk,
  output logic [15:0]            score_live,

  // row in its softmax frame
  output logic                   softmax_valid,
  output logic [4:0]             softmax_row,
  output logic                   softmax_first,
  input  logic [31:0]            softmax_scale,

  // row in its value frame
  output logic                   value_valid,
  output logic [4:0]             value_row,
  output logic                   value_first,
  output logic [31:0]            value_sv,
  output logic [31:0]            value_scale,
  input  logic                   value_busy,

  // drain
  output logic                   drain_start,
  output logic                   drain_qsel,
  output logic [3:0]             drain_qblock,
  output logic [1:0]             drain_kind,
  output logic                   drain_seg,
  output logic [8:0]             drain_length,
  input  logic                   drain_ready,
  input  logic                   drain_idle,

  output logic                   kv_active,
  output logic [1:0]             q_idle
);

  // Frame phase. tdm_start reaches us one cycle after frame cycle 0, when
  // the phase (frame cycle plus one) is already 2.
  logic synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      synced <= 1'b0;
    end else if (tdm_start) begin
      phase <= PHASE_WIDTH'(3);
      synced <= 1'b1;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  logic frame_end;
  logic slot_start;
  logic [5:0] slot;

  assign frame_end = phase == PHASE_WIDTH'(FRAME_CYCLES - 1);
  assign slot = 6'(phase >> SLOT_SHIFT);

  if (SLOT_SHIFT > 0) begin : g_slot_start
    assign slot_start = phase[SLOT_SHIFT-1:0] == '0;
  end else begin : g_slot_every
    assign slot_start = 1'b1;
  end

  // Command queue. The pin register shows a transfer one cycle late, so
  // cmd_ready is raised only when the entry is free and no transfer can be
  // on its way. Commands come thousands of cycles apart, so the gap costs
  // nothing.
  logic ready_seen;
  logic accepted;
  attn_pkg::cmd_t head;
  logic head_valid;
  logic head_tile;
  logic head_drain;
  logic pop;

  assign accepted = cmd_valid && ready_seen;
  assign head_tile = head_valid && !head.drain;
  assign head_drain = head_valid && head.drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      cmd_ready <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      ready_seen <= cmd_ready;
      cmd_ready <= !cmd_ready && !accepted && (!head_valid || pop);
      if (accepted) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
    if (accepted) begin
      head <= cmd_data;
    end
  end

  // score stage, the running tile and its row
  logic score_valid;
  logic [3:0] score_index;
  attn_pkg::cmd_t tile;
  logic tile_continue;
  logic tile_start;
  logic drain_dispatch;

  assign tile_continue = score_valid && score_index != 4'd15;
  assign tile_start = frame_end && !tile_continue && head_tile && synced && drain_idle;
  assign drain_dispatch = head_drain && drain_ready && !drain_start && !score_valid && !softmax_valid && !value_valid && !value_busy;
  assign pop = tile_start || drain_dispatch;

  // softmax and value stages
  logic [3:0] softmax_kblock;
  logic [31:0] softmax_sv;
  logic [3:0] value_kblock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      softmax_valid <= 1'b0;
      value_valid <= 1'b0;
    end else if (frame_end) begin
      value_valid <= softmax_valid;
      softmax_valid <= score_valid;
      score_valid <= tile_continue || tile_start;
    end
    if (frame_end) begin
      value_row <= softmax_row;
      value_first <= softmax_first;
      value_kblock <= softmax_kblock;
      value_sv <= softmax_sv;
      value_scale <= softmax_scale;
      softmax_row <= {tile.qsel, score_index};
      softmax_first <= tile.first;
      softmax_kblock <= tile.kblock;
      softmax_sv <= tile.sv;
      if (tile_continue) begin
        score_index <= score_index + 4'd1;
      end else begin
        score_index <= 4'd0;
      end
      if (tile_start) begin
        tile <= head;
      end
    end
  end

  assign score_sqk = tile.sqk;

  // Live mask of the score row, two cycles after the row starts:
  // ds(q) <= k <= q and k < length.
  logic [15:0] starts_so_far;
  logic [3:0] last_start;
  logic [7:0] query_token;
  logic [7:0] document_start;
  logic [7:0] last_key;

  assign query_token = {tile.qblock, score_index};
  assign starts_so_far = tile.doc_starts & 16'((17'd2 << score_index) - 17'd1);

  always_comb begin
    last_start = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (starts_so_far[bit_index]) begin
        last_start = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    document_start <= starts_so_far != 16'd0 ? {tile.qblock, last_start} : tile.block_start;
    last_key <= {1'b0, query_token} < tile.length ? query_token : 8'(tile.length - 9'd1);
    for (int key = 0; key < 16; key++) begin
      score_live[key] <= {tile.kblock, 4'(key)} >= document_start && {tile.kblock, 4'(key)} <= last_key;
    end
  end

  // bank requests, decided in the phase of their slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_req <= 1'b0;
      v_req <= 1'b0;
    end else begin
      k_req <= score_valid && slot_start;
      v_req <= value_valid && slot_start;
    end
    k_addr <= {tile.kblock, slot[5:2]};
    v_addr <= {value_kblock, slot[3:0]};
  end

  // query reads trail the K request by QUERY_READ_DELAY phases
  logic [1:0] word_index;
  logic [QUERY_READ_DELAY-1:0] read_valid;
  logic read_slot [QUERY_READ_DELAY];
  logic [5:0] read_address [QUERY_READ_DELAY];
  logic read_half [QUERY_READ_DELAY];

  assign word_index = slot[1:0] + part_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[QUERY_READ_DELAY-2:0], score_valid && slot_start};
    end
    read_slot[0] <= tile.slot;
    read_address[0] <= {tile.qsel, score_index, word_index[1]};
    read_half[0] <= word_index[0];
    for (int stage = 1; stage < QUERY_READ_DELAY; stage++) begin
      read_slot[stage] <= read_slot[stage - 1];
      read_address[stage] <= read_address[stage - 1];
      read_half[stage] <= read_half[stage - 1];
    end
  end

  assign query_read = read_valid[QUERY_READ_DELAY-1];
  assign query_read_slot = read_slot[QUERY_READ_DELAY-1];
  assign query_read_address = read_address[QUERY_READ_DELAY-1];
  assign query_read_half = read_half[QUERY_READ_DELAY-1];

  // drain command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= drain_dispatch;
    end
    if (drain_dispatch) begin
      drain_qsel <= head.qsel;
      drain_qblock <= head.qblock;
      drain_kind <= head.kind;
      drain_seg <= head.seg;
      drain_length <= head.length;
    end
  end

  // K/V activity and query slot use, counting a transfer the pins have seen
  logic tile_waiting;
  logic [1:0] slot_busy;

  always_comb begin
    tile_waiting = (accepted && !cmd_data.drain) || head_tile;
    slot_busy = '0;
    if (accepted && !cmd_data.drain) begin
      slot_busy[cmd_data.slot] = 1'b1;
    end
    if (head_tile) begin
      slot_busy[head.slot] = 1'b1;
    end
    if (score_valid) begin
      slot_busy[tile.slot] = 1'b1;
    end
    for (int stage = 0; stage < QUERY_READ_DELAY; stage++) begin
      if (read_valid[stage]) begin
        slot_busy[read_slot[stage]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kv_active <= 1'b0;
      q_idle <= 2'b11;
    end else begin
      kv_active <= tile_waiting || score_valid || softmax_valid || value_valid;
      q_idle <= ~slot_busy;
    end
  end

endmodule
