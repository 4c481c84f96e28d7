// Value step, output banks and drain.
// In a row's value frame every V word is weighted by its key's p and added
// exactly into 16 accumulators A (units 2^-33). Each 16-slot window finishes
// one group of 16 dimensions, which we copy aside and fold into O in the four
// output banks as O' = add(mul(O, fx(C, 24)), mul(fx(A, 33), sv)), one element
// every two cycles on the shared units. The drain reads finished rows and
// scales them by recip(l), or by 1 for a half, two elements a cycle.
module value_accumulator
  import partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic [1:0]             part_id,

  // V words
  input  logic                   word_valid,
  input  logic [127:0]           word_data,
  input  logic [16*25-1:0]       probabilities,

  // row in its value frame
  input  logic                   row_valid,
  input  logic [4:0]             row_index,
  input  logic                   row_first,
  input  logic [31:0]            row_sv,
  input  logic [31:0]            row_scale,
  output logic                   value_busy,

  // drain command
  input  logic                   drain_start,
  input  logic                   drain_qsel,
  input  logic [3:0]             drain_qblock,
  input  logic [1:0]             drain_kind,
  input  logic                   drain_seg,
  input  logic [8:0]             drain_length,
  output logic                   drain_ready,
  output logic                   drain_idle,

  // statistics reads
  output logic                   stats_read,
  output logic [4:0]             stats_row,
  input  logic [63:0]            stats_data,

  // shared units, for the O updates and for the drain
  output logic                   convert,
  output logic [46:0]            convert_sum,
  input  logic [31:0]            converted,
  output logic                   multiply,
  output logic [31:0]            multiply_0_a,
  output logic [31:0]            multiply_0_b,
  output logic [31:0]            multiply_1_a,
  output logic [31:0]            multiply_1_b,
  output logic                   drain_multiply,
  output logic [31:0]            drain_multiply_0_a,
  output logic [31:0]            drain_multiply_1_a,
  output logic [31:0]            drain_multiply_b,
  input  logic [31:0]            product_0,
  input  logic [31:0]            product_1,
  output logic                   add,
  output logic                   drain_add,
  output logic [31:0]            drain_add_a,
  output logic [31:0]            drain_add_b,
  input  logic [31:0]            sum,

  // result buffer
  output logic                   beat_valid,
  output logic [127:0]           beat_data,
  output logic [3:0]             beat_index,
  output logic                   row_push,
  output logic [7:0]             row_token,
  output logic [1:0]             row_kind,
  output logic                   row_seg,
  output logic [63:0]            row_stat,
  input  logic [3:0]             buffer_count,
  input  logic                   row_space
);

  localparam int GROUP_WIDTH = SLOT_SHIFT > 0 ? SLOT_SHIFT : 1;
  localparam int ACCUMULATOR_WIDTH = 47;

  // p of the row in its value frame
  logic p_clock;
  logic [24:0] weights [16];

  clock_gate u_p_gate (
    .clk(clk),
    .enable(row_valid && phase == PHASE_WIDTH'(VALUE_P_LOAD)),
    .test_enable(scan_en),
    .gated_clk(p_clock)
  );

  always_ff @(posedge p_clock) begin
    for (int key = 0; key < 16; key++) begin
      weights[key] <= probabilities[25 * key +: 25];
    end
  end

  // V word register. The bytes of the first lane group are decoded straight
  // from the input register, and the other groups wait in the word register.
  localparam int REST_WIDTH = SLOT_CYCLES > 1 ? 128 - 8 * LANES : 8;

  logic word_clock;
  logic [5:0] arrival_slot;
  logic [REST_WIDTH-1:0] word_rest;
  logic [24:0] weight;
  logic [3:0] word_slot;
  logic word_busy;
  logic [GROUP_WIDTH-1:0] group;
  logic [8*LANES-1:0] next_bytes;
  logic [3:0] byte_mant [LANES];
  logic [3:0] byte_shift [LANES];
  logic [LANES-1:0] byte_negative;

  assign arrival_slot = 6'(PHASE_WIDTH'(phase - PHASE_WIDTH'(WORD_ARRIVAL)) >> SLOT_SHIFT);

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_rest <= REST_WIDTH'(word_data >> (8 * LANES));
    weight <= weights[arrival_slot[3:0]];
    word_slot <= arrival_slot[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      group <= '0;
    end else if (word_valid) begin
      word_busy <= 1'b1;
      group <= '0;
    end else if (word_busy) begin
      group <= group + 1'b1;
      if (group == GROUP_WIDTH'(SLOT_CYCLES - 1)) begin
        word_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    next_bytes = word_data[8*LANES-1:0];
    if (!word_valid) begin
      for (int index = 1; index < SLOT_CYCLES; index++) begin
        if (group == GROUP_WIDTH'(index - 1)) begin
          next_bytes = word_rest[8 * LANES * (index - 1) +: 8 * LANES];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      byte_mant[lane] <= fp_pkg::e4m3_mant(next_bytes[8 * lane +: 8]);
      byte_shift[lane] <= fp_pkg::e4m3_shift(next_bytes[8 * lane +: 8]);
      byte_negative[lane] <= next_bytes[8 * lane + 7];
    end
  end

  // weighted bytes, p * mant
  logic [28:0] lane_product [LANES];
  logic [3:0] lane_shift [LANES];
  logic [LANES-1:0] lane_negative;
  logic lane_valid;
  logic lane_first;
  logic [GROUP_WIDTH-1:0] lane_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_product[lane] <= weight * byte_mant[lane];
      lane_shift[lane] <= byte_shift[lane];
      lane_negative[lane] <= byte_negative[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= word_busy;
    end
    lane_first <= word_slot == 4'd0;
    lane_group <= group;
  end

  // shift to units of 2^-33, one's complement with the carry kept aside
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator [16];
  logic signed [43:0] operand [LANES];
  logic [LANES-1:0] operand_carry;
  logic operand_valid;
  logic operand_first;
  logic [GROUP_WIDTH-1:0] operand_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    logic [42:0] magnitude;

    assign magnitude = 43'(lane_product[lane]) << lane_shift[lane];

    always_ff @(posedge clk) begin
      operand[lane] <= lane_negative[lane] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= lane_valid;
    end
    operand_carry <= lane_negative;
    operand_first <= lane_first;
    operand_group <= lane_group;
  end

  // accumulators, lane i holding dimensions LANES * g + i, with the carry in
  // through a spare low bit so each add stays a two-input adder
  logic signed [ACCUMULATOR_WIDTH-1:0] lane_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accumulate
    logic signed [ACCUMULATOR_WIDTH-1:0] previous;
    logic [ACCUMULATOR_WIDTH:0] total;

    always_comb begin
      previous = accumulator[lane];
      for (int index = 1; index < SLOT_CYCLES; index++) begin
        if (operand_group == GROUP_WIDTH'(index)) begin
          previous = accumulator[LANES * index + lane];
        end
      end
      if (operand_first) begin
        previous = '0;
      end
    end

    assign total = {previous, 1'b1} + {ACCUMULATOR_WIDTH'(operand[lane]), operand_carry[lane]};
    assign lane_next[lane] = total[ACCUMULATOR_WIDTH:1];
  end

  for (genvar index = 0; index < SLOT_CYCLES; index++) begin : g_accumulator
    logic group_clock;
    logic signed [ACCUMULATOR_WIDTH-1:0] value [LANES];

    clock_gate u_gate (
      .clk(clk),
      .enable(operand_valid && operand_group == GROUP_WIDTH'(index)),
      .test_enable(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      value <= lane_next;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign accumulator[LANES * index + lane] = value[lane];
    end
  end

  // The window's sums are copied aside in the cycle the next window's first
  // words overwrite the accumulators.
  localparam int HOLD_DELAY = SLOT_CYCLES + 3;

  logic [HOLD_DELAY-1:0] window_end;
  logic [1:0] window_index [HOLD_DELAY];
  logic hold_load;
  logic hold_clock;
  logic signed [ACCUMULATOR_WIDTH-1:0] held [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= '0;
    end else begin
      window_end <= {window_end[HOLD_DELAY-2:0], word_valid && arrival_slot[3:0] == 4'd15};
    end
    window_index[0] <= arrival_slot[5:4];
    for (int stage = 1; stage < HOLD_DELAY; stage++) begin
      window_index[stage] <= window_index[stage - 1];
    end
  end

  assign hold_load = window_end[HOLD_DELAY-1];

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    held <= accumulator;
  end

  // row copy for the O updates
  logic update_valid;
  logic [4:0] update_row;
  logic update_first;
  logic [31:0] update_sv;
  logic [31:0] update_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (phase == PHASE_WIDTH'(VALUE_ROW_LOAD)) begin
      update_valid <= row_valid;
    end
    if (phase == PHASE_WIDTH'(VALUE_ROW_LOAD)) begin
      update_row <= row_index;
      update_first <= row_first;
      update_sv <= row_sv;
      update_scale <= row_scale;
    end
  end

  // O updates. Window w runs steps 1 .. 39 from its copy: reads at steps 1
  // and 17, element e into the converter at step 2 + 2e, the multipliers at
  // 4 + 2e and the adder at 7 + 2e, and each odd element written with its
  // even partner straight from the adder output, the bank write decided at
  // step 9 + 2e. The next window starts 16 slots later while this one still
  // writes, so two contexts take turns.
  localparam int LAST_STEP = 39;

  logic [1:0] context_active;
  logic [5:0] context_step [2];
  logic [4:0] context_row [2];
  logic [1:0] context_group [2];
  logic context_first [2];
  logic [31:0] context_sv [2];
  logic [31:0] context_scale [2];
  logic [1:0] context_start;
  logic [1:0] next_active;
  logic [5:0] next_step [2];
  logic next_first [2];

  for (genvar index = 0; index < 2; index++) begin : g_context
    assign context_start[index] = hold_load && window_index[HOLD_DELAY-1][0] == 1'(index);
    assign next_active[index] = context_start[index] || (context_active[index] && context_step[index] != 6'(LAST_STEP));
    assign next_step[index] = context_start[index] ? 6'd1 : context_step[index] + 6'd1;
    assign next_first[index] = context_start[index] ? update_first : context_first[index];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_active[index] <= 1'b0;
      end else begin
        context_active[index] <= next_active[index];
      end
      context_step[index] <= next_step[index];
      if (context_start[index]) begin
        context_row[index] <= update_row;
        context_group[index] <= window_index[HOLD_DELAY-1] + part_id;
        context_first[index] <= update_first;
        context_sv[index] <= update_sv;
        context_scale[index] <= update_scale;
      end
    end
  end

  assign value_busy = update_valid || context_active != 2'b00;

  // Stages of the O update, decoded a cycle ahead from the next steps so the
  // shared units see only flops and a small select.
  logic read_now;
  logic read_high;
  logic read_context;
  logic convert_now;
  logic signed [ACCUMULATOR_WIDTH-1:0] convert_held;
  logic multiply_now;
  logic [2:0] multiply_element;
  logic multiply_context;
  logic add_now;
  logic pair_low;
  logic pair_write;
  logic [2:0] write_element;
  logic write_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_now <= 1'b0;
      convert_now <= 1'b0;
      multiply_now <= 1'b0;
      add_now <= 1'b0;
      pair_low <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      read_now <= 1'b0;
      convert_now <= 1'b0;
      multiply_now <= 1'b0;
      add_now <= 1'b0;
      pair_low <= 1'b0;
      pair_write <= 1'b0;
      for (int index = 0; index < 2; index++) begin
        if (next_active[index]) begin
          if ((next_step[index] == 6'd1 || next_step[index] == 6'd17) && !next_first[index]) begin
            read_now <= 1'b1;
          end
          if (next_step[index] >= 6'd2 && next_step[index] <= 6'd32 && !next_step[index][0]) begin
            convert_now <= 1'b1;
          end
          if (next_step[index] >= 6'd4 && next_step[index] <= 6'd34 && !next_step[index][0]) begin
            multiply_now <= 1'b1;
          end
          if (next_step[index] >= 6'd7 && next_step[index] <= 6'd37 && next_step[index][0]) begin
            add_now <= 1'b1;
          end
          if (next_step[index] >= 6'd9 && next_step[index][1:0] == 2'd3) begin
            pair_write <= 1'b1;
          end
          if (next_step[index] >= 6'd10 && next_step[index] <= 6'd38 && next_step[index][1:0] == 2'd2) begin
            pair_low <= 1'b1;
          end
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (next_active[index]) begin
        if (next_step[index] == 6'd1 || next_step[index] == 6'd17) begin
          read_high <= next_step[index] == 6'd17;
          read_context <= 1'(index);
        end
        if (next_step[index] >= 6'd2 && next_step[index] <= 6'd32 && !next_step[index][0]) begin
          convert_held <= held[4'((next_step[index] - 6'd2) >> 1)];
        end
        if (next_step[index] >= 6'd4 && next_step[index] <= 6'd34 && !next_step[index][0]) begin
          multiply_element <= 3'((next_step[index] - 6'd4) >> 1);
          multiply_context <= 1'(index);
        end
        if (next_step[index] >= 6'd9 && next_step[index][1:0] == 2'd3) begin
          write_element <= 3'((next_step[index] - 6'd9) >> 2);
          write_context <= 1'(index);
        end
      end
    end
  end

  // pair e of a window sits at address 2 * row * 4 + 2 * group + e / 8 in bank (e / 2) mod 4
  logic [7:0] update_address;
  logic [31:0] multiply_sv;
  logic [31:0] multiply_scale;
  logic multiply_first;

  assign update_address = read_now ? {context_row[read_context], context_group[read_context], read_high}
                                   : {context_row[write_context], context_group[write_context], write_element[2]};
  assign multiply_sv = context_sv[multiply_context];
  assign multiply_scale = context_scale[multiply_context];
  assign multiply_first = context_first[multiply_context];

  // drain state, used below
  logic drain_mode;
  logic issue;
  logic [3:0] issue_beat;
  logic [4:0] stream_row;

  // output banks
  logic [3:0] bank_enable;
  logic bank_write;
  logic [7:0] bank_address;
  logic [3:0] bank_read_done;
  logic [63:0] bank_data [4];
  logic [63:0] bank_held [4];
  logic [31:0] even_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_read_done <= '0;
    end else begin
      bank_read_done <= bank_enable & {4{!bank_write}};
      if (drain_mode) begin
        bank_enable <= issue ? (issue_beat[0] ? 4'b1100 : 4'b0011) : 4'b0000;
        bank_write <= 1'b0;
      end else if (pair_write) begin
        bank_enable <= 4'b0001 << write_element[1:0];
        bank_write <= 1'b1;
      end else begin
        bank_enable <= {4{read_now}};
        bank_write <= 1'b0;
      end
    end
    bank_address <= drain_mode ? {stream_row, issue_beat[3:1]} : update_address;
  end

  // The even element waits for its odd partner, and the pair goes to the bank
  // straight from the adder output.
  always_ff @(posedge clk) begin
    if (pair_low) begin
      even_sum <= sum;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic data_clock;
    logic [63:0] held_data;

    sram_accum u_bank (
      .clk(clk),
      .ce(bank_enable[bank]),
      .we(bank_write),
      .addr(bank_address),
      .wdata({sum, even_sum}),
      .rdata(bank_data[bank])
    );

    clock_gate u_gate (
      .clk(clk),
      .enable(bank_read_done[bank]),
      .test_enable(scan_en),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
      held_data <= bank_data[bank];
    end

    assign bank_held[bank] = held_data;
  end

  // O element, +0 on the first tile of a query block
  logic [63:0] old_pair;
  logic [31:0] old_value;

  assign old_pair = bank_held[multiply_element[2:1]];
  assign old_value = multiply_first ? attn_pkg::FP32_ZERO : (multiply_element[0] ? old_pair[63:32] : old_pair[31:0]);

  // Drain fetch: one statistics read a row, three cycles to stats_data.
  logic fetching;
  logic [4:0] fetch_row;
  logic [4:0] fetch_count;
  logic fetch_qsel;
  logic [3:0] fetch_qblock;
  logic [1:0] fetch_kind;
  logic fetch_seg;
  logic [2:0] fetch_wait;
  logic staged;
  logic [3:0] staged_row;
  logic staged_qsel;
  logic [3:0] staged_qblock;
  logic [1:0] staged_kind;
  logic staged_seg;
  logic take_staged;
  logic signed [9:0] rows_left;

  assign rows_left = $signed({1'b0, drain_length}) - $signed({2'b00, drain_qblock, 4'd0});
  assign stats_read = fetching && fetch_row < fetch_count && !staged && fetch_wait == 3'd0;
  assign stats_row = {fetch_qsel, fetch_row[3:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_wait <= '0;
      staged <= 1'b0;
    end else begin
      fetch_wait <= {fetch_wait[1:0], stats_read};
      if (drain_start) begin
        fetching <= 1'b1;
        fetch_row <= '0;
        fetch_qsel <= drain_qsel;
        fetch_qblock <= drain_qblock;
        fetch_kind <= drain_kind;
        fetch_seg <= drain_seg;
        if (rows_left <= 10'sd0) begin
          fetch_count <= 5'd0;
        end else if (rows_left >= 10'sd16) begin
          fetch_count <= 5'd16;
        end else begin
          fetch_count <= 5'(rows_left);
        end
      end else if (fetching && fetch_row >= fetch_count) begin
        fetching <= 1'b0;
      end else if (stats_read) begin
        fetch_row <= fetch_row + 5'd1;
      end
      if (fetch_wait[2]) begin
        staged <= 1'b1;
      end else if (take_staged) begin
        staged <= 1'b0;
      end
    end
    if (stats_read) begin
      staged_row <= fetch_row[3:0];
      staged_qsel <= fetch_qsel;
      staged_qblock <= fetch_qblock;
      staged_kind <= fetch_kind;
      staged_seg <= fetch_seg;
    end
  end

  assign drain_ready = !fetching && !drain_start;

  // Row scale: recip(l) and lse = add(m, log2(l)) for a final row, 1 and
  // {l, m} for a half.
  logic computing;
  logic compute_final;
  logic [3:0] compute_row;
  logic compute_qsel;
  logic [3:0] compute_qblock;
  logic [1:0] compute_kind;
  logic compute_seg;
  logic [31:0] compute_sum;
  logic [31:0] compute_max;
  logic recip_busy;
  logic recip_done;
  logic [31:0] recip_y;
  logic recip_seen;
  logic [31:0] log_y;
  logic [fp_pkg::LOG2_LATENCY + fp_pkg::ADD_LATENCY - 1:0] lse_wait;
  logic lse_seen;
  logic [31:0] lse;
  logic scale_ready;
  logic ready;
  logic [31:0] ready_scale;
  logic [63:0] ready_stat;
  logic [3:0] ready_row;
  logic ready_qsel;
  logic [7:0] ready_token;
  logic [1:0] ready_kind;
  logic ready_seg;
  logic ready_take;

  assign scale_ready = computing && !ready && (!compute_final || ((recip_done || recip_seen) && lse_seen));
  assign take_staged = staged && (!computing || scale_ready) && (staged_kind != attn_pkg::RES_FINAL || !recip_busy);

  fp32_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(take_staged && staged_kind == attn_pkg::RES_FINAL),
    .a(stats_data[63:32]),
    .busy(recip_busy),
    .done(recip_done),
    .y(recip_y)
  );

  fp_log2 u_log2 (
    .clk(clk),
    .l(stats_data[63:32]),
    .y(log_y)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computing <= 1'b0;
      recip_seen <= 1'b0;
      lse_seen <= 1'b0;
      lse_wait <= '0;
      ready <= 1'b0;
    end else begin
      lse_wait <= {lse_wait[$bits(lse_wait)-2:0], take_staged && staged_kind == attn_pkg::RES_FINAL};
      if (take_staged) begin
        computing <= 1'b1;
        recip_seen <= 1'b0;
        lse_seen <= 1'b0;
      end else begin
        if (recip_done) begin
          recip_seen <= 1'b1;
        end
        if (lse_wait[$bits(lse_wait)-1]) begin
          lse_seen <= 1'b1;
        end
        if (scale_ready) begin
          computing <= 1'b0;
        end
      end
      if (scale_ready) begin
        ready <= 1'b1;
      end else if (ready_take) begin
        ready <= 1'b0;
      end
    end
    if (take_staged) begin
      compute_final <= staged_kind == attn_pkg::RES_FINAL;
      compute_row <= staged_row;
      compute_qsel <= staged_qsel;
      compute_qblock <= staged_qblock;
      compute_kind <= staged_kind;
      compute_seg <= staged_seg;
      compute_sum <= stats_data[63:32];
      compute_max <= stats_data[31:0];
    end
    if (lse_wait[$bits(lse_wait)-1]) begin
      lse <= sum;
    end
    if (scale_ready) begin
      ready_scale <= compute_final ? recip_y : attn_pkg::FP32_ONE;
      ready_stat <= compute_final ? {32'd0, lse} : {compute_sum, compute_max};
      ready_row <= compute_row;
      ready_qsel <= compute_qsel;
      ready_token <= {compute_qblock, compute_row};
      ready_kind <= compute_kind;
      ready_seg <= compute_seg;
    end
  end

  // Stream: two bank reads a beat, one beat every two cycles, while the
  // result buffer has room for every beat in flight.
  localparam int BEAT_DELAY = 4 + fp_pkg::MUL_LATENCY;

  logic streaming;
  logic stream_parity;
  logic [31:0] stream_scale [2];
  logic [3:0] in_flight;
  logic credit;
  logic issued;
  logic last_issue;
  logic [BEAT_DELAY-1:0] beat_tag;
  logic [3:0] beat_number [BEAT_DELAY];
  logic [BEAT_DELAY-1:0] beat_parity;
  logic [63:0] low_pair;

  assign credit = 5'(in_flight) + 5'(buffer_count) < 5'(RESULT_DEPTH);
  assign issue = streaming && credit && !issued;
  assign last_issue = issue && issue_beat == 4'd15;
  assign ready_take = ready && row_space && (!streaming || last_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_parity <= 1'b0;
      in_flight <= '0;
      beat_tag <= '0;
      issued <= 1'b0;
    end else begin
      beat_tag <= {beat_tag[BEAT_DELAY-2:0], issue};
      issued <= issue;
      in_flight <= in_flight + 4'(issue) - 4'(beat_tag[BEAT_DELAY-1]);
      if (ready_take) begin
        streaming <= 1'b1;
        stream_parity <= !stream_parity;
      end else if (last_issue) begin
        streaming <= 1'b0;
      end
    end
    if (ready_take) begin
      issue_beat <= '0;
      stream_row <= {ready_qsel, ready_row};
      stream_scale[!stream_parity] <= ready_scale;
    end else if (issue) begin
      issue_beat <= issue_beat + 4'd1;
    end
    beat_number[0] <= issue_beat;
    beat_parity[0] <= stream_parity;
    for (int stage = 1; stage < BEAT_DELAY; stage++) begin
      beat_number[stage] <= beat_number[stage - 1];
      beat_parity[stage] <= beat_parity[stage - 1];
    end
    if (beat_tag[BEAT_DELAY-2]) begin
      low_pair <= {product_1, product_0};
    end
  end

  assign row_push = ready_take;
  assign row_token = ready_token;
  assign row_kind = ready_kind;
  assign row_seg = ready_seg;
  assign row_stat = ready_stat;

  // Elements 0 and 1 of a beat go to the multipliers three cycles after its
  // issue, and elements 2 and 3 in the next cycle.
  logic drain_first_half;
  logic drain_second_half;
  logic [63:0] drain_pair;
  logic [31:0] drain_scale;

  assign drain_first_half = beat_tag[2];
  assign drain_second_half = beat_tag[3];
  assign drain_pair = drain_first_half ? bank_held[{beat_number[2][0], 1'b0}] : bank_held[{beat_number[3][0], 1'b1}];
  assign drain_scale = stream_scale[drain_first_half ? beat_parity[2] : beat_parity[3]];

  assign beat_valid = beat_tag[BEAT_DELAY-1];
  assign beat_index = beat_number[BEAT_DELAY-1];
  assign beat_data = {product_1, product_0, low_pair};

  // shared units
  assign convert = convert_now;
  assign convert_sum = convert_held;
  assign multiply = multiply_now;
  assign multiply_0_a = old_value;
  assign multiply_0_b = multiply_scale;
  assign multiply_1_a = converted;
  assign multiply_1_b = multiply_sv;
  assign drain_multiply = drain_first_half || drain_second_half;
  assign drain_multiply_0_a = drain_pair[31:0];
  assign drain_multiply_1_a = drain_pair[63:32];
  assign drain_multiply_b = drain_scale;
  assign add = add_now;
  assign drain_add = lse_wait[fp_pkg::LOG2_LATENCY-1];
  assign drain_add_a = compute_max;
  assign drain_add_b = log_y;

  // drain mode holds the banks from the command to the last beat
  assign drain_idle = !fetching && fetch_wait == 3'd0 && !staged && !computing && !ready && !streaming && in_flight == 4'd0 && !drain_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_mode <= 1'b0;
    end else if (drain_start) begin
      drain_mode <= 1'b1;
    end else if (drain_idle) begin
      drain_mode <= 1'b0;
    end
  end

endmodule
