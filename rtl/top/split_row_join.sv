// Joins the two halves of a split row. Half rows arrive as 256-bit words and
// go to the partial SRAM at (high, row & 15, word), their m, l and the row to
// the statistics file. Once both halves of a slot are in, a fixed schedule
// forms M, both weights, l, lse and 1/l, then streams the 64 elements through
// one set of FP units into an 8-element assembly register, which out_ takes as
// beat b. The low half is always the first operand.
module split_row_join (
  input  logic clk,
  input  logic rst_n,
  input  logic store_valid,
  input  logic store_high,
  input  logic [7:0] store_row,
  input  logic [2:0] store_word,
  input  logic [255:0] store_data,
  input  logic [31:0] store_stat,
  output logic store_blocked,
  output logic [1:0][15:0] slot_full,
  output logic [1:0] half_pending,
  output logic [3:0] half_pending_slot,
  output logic beat_valid,
  input  logic beat_taken,
  output logic [255:0] beat_data,
  output logic [7:0] beat_row,
  output logic [2:0] beat_index,
  output logic [31:0] beat_lse
);

  import attn_pkg::*;

  localparam int MUL = fp_pkg::MUL_LATENCY;
  localparam int ADD = fp_pkg::ADD_LATENCY;
  localparam int EXP2 = fp_pkg::EXP2_LATENCY;
  localparam int CVT = fp_pkg::CVT_LATENCY;
  localparam int LOG2 = fp_pkg::LOG2_LATENCY;
  localparam int RECIP = fp_pkg::RECIP_CYCLES;

  // join schedule, in cycles from the start; operands load at the end of a
  // step and enter the multipliers in the next
  localparam int STEP_MAX = 3;
  localparam int STEP_WEIGHT_LOW = STEP_MAX + 1 + MUL + ADD + EXP2 + CVT;
  localparam int STEP_WEIGHT_HIGH = STEP_WEIGHT_LOW + 1;
  localparam int STEP_L_LOAD = STEP_WEIGHT_HIGH + 1;
  localparam int STEP_L = STEP_L_LOAD + 1 + MUL + ADD;
  localparam int STEP_RECIP = STEP_L + 1;
  localparam int STEP_LSE_LOAD = STEP_RECIP + LOG2;
  localparam int STEP_LSE = STEP_LSE_LOAD + 1 + MUL + ADD;
  localparam int STEP_SCALE = STEP_RECIP + RECIP;
  localparam int STEP_FIRST_LANE = (STEP_SCALE - MUL - ADD - 1 > STEP_LSE_LOAD + 1)
                                   ? STEP_SCALE - MUL - ADD - 1 : STEP_LSE_LOAD + 1;
  localparam int STEP_FETCH = STEP_FIRST_LANE - 3;
  localparam int ELEMENT_DELAY = 1 + MUL + ADD + MUL;

  // slots
  logic [15:0] complete;
  logic join_active;
  logic join_start;
  logic row_done;
  logic row_finished;
  logic [3:0] join_slot;
  logic [3:0] next_slot;
  logic [5:0] step;

  assign complete = slot_full[0] & slot_full[1];

  always_comb begin
    next_slot = 4'd0;
    for (int slot = 15; slot >= 0; slot--) begin
      if (complete[slot]) begin
        next_slot = 4'(slot);
      end
    end
  end

  assign join_start = !join_active && complete != 16'd0;

  // A half is marked full a cycle after its last word, to keep the store
  // select off the slot decode. Until then it counts as full through
  // half_pending.
  logic half_done;
  logic half_done_high;
  logic [3:0] half_done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_done <= 1'b0;
    end else begin
      half_done <= store_valid && store_word == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    half_done_high <= store_high;
    half_done_slot <= store_row[3:0];
  end

  assign half_pending = {half_done && half_done_high, half_done && !half_done_high};
  assign half_pending_slot = half_done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
    end else begin
      if (half_done) begin
        slot_full[half_done_high][half_done_slot] <= 1'b1;
      end
      if (row_finished) begin
        slot_full[0][join_slot] <= 1'b0;
        slot_full[1][join_slot] <= 1'b0;
      end
    end
  end

  // The last beat of a row releases its slot a cycle later, which keeps
  // out_ready off the slot and start logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_active <= 1'b0;
      row_finished <= 1'b0;
      step <= 6'd0;
    end else begin
      row_finished <= row_done;
      if (join_start) begin
        join_active <= 1'b1;
        step <= 6'd0;
      end else if (row_finished) begin
        join_active <= 1'b0;
      end else if (join_active && step != 6'd63) begin
        step <= step + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (join_start) begin
      join_slot <= next_slot;
    end
  end

  // element fetch
  // Each group of eight elements reads its low and high words in phases 6
  // and 7 of the group before and issues one lane a phase in 0 to 7. Phase 8
  // is a bubble that lets both words change after the last lane has loaded.
  logic fetch_active;
  logic fetch_start;
  logic lanes_valid;
  logic [3:0] phase;
  logic [3:0] fetch_group;
  logic read_low;
  logic read_high;
  logic lane_load;
  logic replay_pending;
  logic drop;
  logic [5:0] arrived;

  assign fetch_start = (join_active && step == 6'(STEP_FETCH)) || (replay_pending && !beat_valid);
  assign read_low = fetch_active && phase == 4'd6 && fetch_group != 4'd8;
  assign read_high = fetch_active && phase == 4'd7 && fetch_group != 4'd8;
  assign lane_load = fetch_active && lanes_valid && phase != 4'd8;
  assign store_blocked = read_low || read_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      lanes_valid <= 1'b0;
      replay_pending <= 1'b0;
      phase <= 4'd0;
      fetch_group <= 4'd0;
    end else begin
      if (drop) begin
        fetch_active <= 1'b0;
        lanes_valid <= 1'b0;
        replay_pending <= 1'b1;
      end else if (fetch_start) begin
        fetch_active <= 1'b1;
        lanes_valid <= 1'b0;
        replay_pending <= 1'b0;
        phase <= 4'd6;
        fetch_group <= {1'b0, arrived[5:3]};
      end else if (fetch_active && phase == 4'd8) begin
        phase <= 4'd0;
        lanes_valid <= fetch_group != 4'd8;
        fetch_group <= fetch_group + 4'd1;
        if (fetch_group == 4'd8) begin
          fetch_active <= 1'b0;
        end
      end else if (fetch_active) begin
        phase <= phase + 4'd1;
      end
    end
  end

  // partial SRAM, low halves in words 0 to 127 and high halves from 128
  logic sram_ce;
  logic [7:0] sram_addr;
  logic [255:0] sram_rdata;
  logic low_arrives;
  logic high_arrives;
  logic [255:0] low_word;
  logic [255:0] high_word;

  assign sram_ce = store_valid || store_blocked;
  assign sram_addr = store_valid ? {store_high, store_row[3:0], store_word}
                                 : {read_high, join_slot, fetch_group[2:0]};

  sram_merge_partial u_partial (
    .clk(clk),
    .ce(sram_ce),
    .we(store_valid),
    .addr(sram_addr),
    .wdata(store_data),
    .rdata(sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_arrives <= 1'b0;
      high_arrives <= 1'b0;
    end else begin
      low_arrives <= read_low;
      high_arrives <= read_high;
    end
  end

  always_ff @(posedge clk) begin
    if (low_arrives) begin
      low_word <= sram_rdata;
    end
    if (high_arrives) begin
      high_word <= sram_rdata;
    end
  end

  // statistics file
  // Word 0 of a half writes {row, m} at (0, high, row & 15) and word 1 writes
  // l at (1, high, row & 15).
  logic stats_read;
  logic [5:0] stats_read_addr;
  logic [63:0] stats_rdata;
  logic stats_write;
  logic [5:0] stats_write_addr;
  logic [63:0] stats_write_data;

  assign stats_read = join_active && step < 6'd4;
  assign stats_read_addr = {step[1:0], join_slot};
  assign stats_write = store_valid && store_word[2:1] == 2'd0;
  assign stats_write_addr = {store_word[0], store_high, store_row[3:0]};
  assign stats_write_data = store_word[0] ? {32'd0, store_stat} : {24'd0, store_row, store_stat};

  sram_stats u_stats (
    .clk(clk),
    .read_enable(stats_read),
    .read_addr(stats_read_addr),
    .read_data(stats_rdata),
    .write_enable(stats_write),
    .write_addr(stats_write_addr),
    .write_data(stats_write_data)
  );

  logic [31:0] l_low;
  logic [31:0] m_low;
  logic [31:0] l_high;
  logic [31:0] m_high;

  always_ff @(posedge clk) begin
    if (join_active && step == 6'd1) begin
      m_low <= stats_rdata[31:0];
      beat_row <= stats_rdata[39:32];
    end
    if (join_active && step == 6'd2) begin
      m_high <= stats_rdata[31:0];
    end
    if (join_active && step == 6'd3) begin
      l_low <= stats_rdata[31:0];
    end
    if (join_active && step == 6'd4) begin
      l_high <= stats_rdata[31:0];
    end
  end

  // common maximum
  logic [31:0] max_next;
  logic [31:0] max_m;

  always_comb begin
    if (m_low == FP32_NEG_INF) begin
      max_next = m_high;
    end else if (m_high == FP32_NEG_INF) begin
      max_next = m_low;
    end else if (fp_pkg::fp32_less(m_low, m_high)) begin
      max_next = m_high;
    end else begin
      max_next = m_low;
    end
  end

  always_ff @(posedge clk) begin
    if (join_active && step == 6'(STEP_MAX)) begin
      max_m <= max_next;
    end
  end

  // multiplier operands
  // There is no scalar adder. The differences m - M and the sum M + log2(l)
  // pass through the multipliers times exactly 1.0 into the element adder.
  // mul(x, 1.0) returns x read with the input rule, as add would read it.
  logic [2:0] lane;
  logic unit_factor;
  logic [31:0] weight_low;
  logic [31:0] weight_high;
  logic [31:0] operand_low;
  logic [31:0] operand_high;
  logic [31:0] factor_low;
  logic [31:0] factor_high;
  logic [31:0] log2_l;

  assign lane = phase[2:0];
  assign unit_factor = join_active
                       && (step == 6'(STEP_MAX) || step == 6'(STEP_MAX + 1) || step == 6'(STEP_LSE_LOAD));

  always_ff @(posedge clk) begin
    if (join_active && step == 6'(STEP_MAX)) begin
      operand_low <= m_low;
      operand_high <= {~max_next[31], max_next[30:0]};
    end else if (join_active && step == 6'(STEP_MAX + 1)) begin
      operand_low <= m_high;
      operand_high <= {~max_m[31], max_m[30:0]};
    end else if (join_active && step == 6'(STEP_L_LOAD)) begin
      operand_low <= l_low;
      operand_high <= l_high;
    end else if (join_active && step == 6'(STEP_LSE_LOAD)) begin
      operand_low <= max_m;
      operand_high <= log2_l;
    end else begin
      operand_low <= low_word[32 * lane +: 32];
      operand_high <= high_word[32 * lane +: 32];
    end

    factor_low <= unit_factor ? FP32_ONE : weight_low;
    factor_high <= unit_factor ? FP32_ONE : weight_high;
  end

  // weighted sum
  logic [31:0] product_low;
  logic [31:0] product_high;
  logic [31:0] sum;

  fp32_mul u_mul_low (
    .clk(clk),
    .a(operand_low),
    .b(factor_low),
    .y(product_low)
  );

  fp32_mul u_mul_high (
    .clk(clk),
    .a(operand_high),
    .b(factor_high),
    .y(product_high)
  );

  fp32_add u_sum (
    .clk(clk),
    .a(product_low),
    .b(product_high),
    .y(sum)
  );

  // weights
  logic [24:0] exp2_e;
  logic [31:0] weight_value;

  fp_exp2 u_exp2 (
    .clk(clk),
    .x(sum),
    .e(exp2_e)
  );

  fp_from_fixed #(
    .WIDTH(26),
    .FRAC(24)
  ) u_weight (
    .clk(clk),
    .x({1'b0, exp2_e}),
    .y(weight_value)
  );

  // A half that saw no live entry (l = +0) is weighted zero by selection. Its
  // m is still minus infinity, and the difference would be meaningless.
  always_ff @(posedge clk) begin
    if (join_active && step == 6'(STEP_WEIGHT_LOW)) begin
      weight_low <= l_low[31] || l_low[30:0] == 31'd0 ? FP32_ZERO : weight_value;
    end
    if (join_active && step == 6'(STEP_WEIGHT_HIGH)) begin
      weight_high <= l_high[31] || l_high[30:0] == 31'd0 ? FP32_ZERO : weight_value;
    end
  end

  // l, its reciprocal and its log
  logic [31:0] l_total;
  logic [31:0] scale;
  logic recip_busy;
  logic recip_done;

  always_ff @(posedge clk) begin
    if (join_active && step == 6'(STEP_L)) begin
      l_total <= sum;
    end
    if (join_active && step == 6'(STEP_LSE)) begin
      beat_lse <= sum;
    end
  end

  fp32_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .start(join_active && step == 6'(STEP_RECIP)),
    .a(l_total),
    .busy(recip_busy),
    .done(recip_done),
    .y(scale)
  );

  fp_log2 u_log2 (
    .clk(clk),
    .l(l_total),
    .y(log2_l)
  );

  // The element schedule counts on the reciprocal being free at the start and
  // arriving exactly here.
  always_ff @(posedge clk) begin
    if (join_active && step == 6'(STEP_RECIP)) begin
      assert (!recip_busy);
    end
    if (join_active && step == 6'(STEP_SCALE)) begin
      assert (recip_done);
    end
    if (store_valid) begin
      assert (!store_blocked);
    end
  end

  // normalised elements
  logic [31:0] element;
  logic [ELEMENT_DELAY-1:0] in_flight;
  logic element_valid;
  logic accept;
  logic [7:0][31:0] assembly;

  fp32_mul u_scale (
    .clk(clk),
    .a(sum),
    .b(scale),
    .y(element)
  );

  // Lane 0 of a group can arrive while out_ still holds the group before. It
  // is dropped with every element behind it, and the fetch restarts at its
  // group once the assembly register is free.
  assign element_valid = in_flight[ELEMENT_DELAY-1];
  assign accept = element_valid && (!beat_valid || beat_taken);
  assign drop = element_valid && beat_valid && !beat_taken;
  assign row_done = beat_taken && beat_index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      arrived <= 6'd0;
      beat_valid <= 1'b0;
      beat_index <= 3'd0;
    end else begin
      if (drop) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[ELEMENT_DELAY-2:0], lane_load};
      end

      if (join_start) begin
        arrived <= 6'd0;
      end else if (accept) begin
        arrived <= arrived + 6'd1;
      end

      if (accept && arrived[2:0] == 3'd7) begin
        beat_valid <= 1'b1;
      end else if (beat_taken) begin
        beat_valid <= 1'b0;
      end

      if (join_start) begin
        beat_index <= 3'd0;
      end else if (beat_taken) begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      assembly[arrived[2:0]] <= element;
    end
  end

  assign beat_data = assembly;

endmodule
