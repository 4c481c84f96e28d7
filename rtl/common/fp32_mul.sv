// FP32 multiplier, round to nearest even, three cycles.
// The 24 x 24 significand product is an AND array reduced by a carry-save
// tree. Five tree levels run in the first cycle and the four remaining rows
// are registered. The second cycle finishes the tree and does the carry
// propagate add, and the third rounds, saturates, flushes and packs.
module fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // rows left after each carry-save level of the first cycle
  localparam int LEVELS = 5;

  function automatic int tree_rows(input int level);
    case (level)
      0: tree_rows = 24;
      1: tree_rows = 16;
      2: tree_rows = 11;
      3: tree_rows = 8;
      4: tree_rows = 6;
      default: tree_rows = 4;
    endcase
  endfunction

  // The array takes the raw significands. An operand with exponent 255 reads
  // as all ones, and its rows are swapped in after the register, to keep the
  // flag and its fanout of 552 partial products out of the first cycle.
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic a_max;
  logic b_max;

  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};
  assign a_max = a[30:23] == 8'hFF;
  assign b_max = b[30:23] == 8'hFF;

  // partial products and carry-save tree
  // one array per tree level, so a simulator tracks the levels apart
  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    logic [47:0] rows [0:23];
  end

  for (genvar row = 0; row < 24; row++) begin : g_partial
    assign g_tree[0].rows[row] = b_mant[row] ? {24'd0, a_mant} << row : 48'd0;
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = tree_rows(level) / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      assign g_tree[level + 1].rows[2 * group] = g_tree[level].rows[3 * group] ^ g_tree[level].rows[3 * group + 1] ^ g_tree[level].rows[3 * group + 2];
      assign g_tree[level + 1].rows[2 * group + 1] = {(g_tree[level].rows[3 * group][46:0] & g_tree[level].rows[3 * group + 1][46:0]) | (g_tree[level].rows[3 * group][46:0] & g_tree[level].rows[3 * group + 2][46:0]) | (g_tree[level].rows[3 * group + 1][46:0] & g_tree[level].rows[3 * group + 2][46:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < tree_rows(level); row++) begin : g_pass
      assign g_tree[level + 1].rows[row - GROUPS] = g_tree[level].rows[row];
    end
  end

  logic [47:0] held [0:3];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      held[row] <= g_tree[LEVELS].rows[row];
    end
  end

  // sign, exponent and input rule
  logic s1_sign;
  logic s1_zero;
  logic s1_a_max;
  logic s1_b_max;
  logic [23:0] s1_a_mant;
  logic [23:0] s1_b_mant;
  logic [9:0] s1_exp;

  always_ff @(posedge clk) begin
    s1_sign <= a[31] ^ b[31];
    s1_zero <= a[30:23] == 8'h00 || b[30:23] == 8'h00;
    s1_a_max <= a_max;
    s1_b_max <= b_max;
    s1_a_mant <= a_mant;
    s1_b_mant <= b_mant;
    s1_exp <= {2'b00, a_max ? 8'hFE : a[30:23]} + {2'b00, b_max ? 8'hFE : b[30:23]} - 10'd127;
  end

  // all-ones operand, (2^24 - 1) * m = m * 2^24 + ~m + 1
  localparam logic [47:0] MAX_SQUARE = 48'hFF_FFFE_00_0001;

  logic [47:0] rows [0:3];

  always_comb begin
    rows[0] = held[0];
    rows[1] = held[1];
    rows[2] = held[2];
    rows[3] = held[3];
    if (s1_a_max && s1_b_max) begin
      rows[0] = MAX_SQUARE;
      rows[1] = 48'd0;
      rows[2] = 48'd0;
      rows[3] = 48'd0;
    end else if (s1_a_max) begin
      rows[0] = {s1_b_mant, 24'd0};
      rows[1] = ~{24'd0, s1_b_mant};
      rows[2] = 48'd1;
      rows[3] = 48'd0;
    end else if (s1_b_max) begin
      rows[0] = {s1_a_mant, 24'd0};
      rows[1] = ~{24'd0, s1_a_mant};
      rows[2] = 48'd1;
      rows[3] = 48'd0;
    end
  end

  // last two tree levels and carry propagate add
  logic [47:0] level6_sum;
  logic [47:0] level6_carry;
  logic [47:0] level7_sum;
  logic [47:0] level7_carry;
  logic [47:0] product;

  assign level6_sum = rows[0] ^ rows[1] ^ rows[2];
  assign level6_carry = {(rows[0][46:0] & rows[1][46:0]) | (rows[0][46:0] & rows[2][46:0]) | (rows[1][46:0] & rows[2][46:0]), 1'b0};
  assign level7_sum = level6_sum ^ level6_carry ^ rows[3];
  assign level7_carry = {(level6_sum[46:0] & level6_carry[46:0]) | (level6_sum[46:0] & rows[3][46:0]) | (level6_carry[46:0] & rows[3][46:0]), 1'b0};
  assign product = 48'(fp_pkg::prefix_sum({16'd0, level7_sum}, {16'd0, level7_carry}));

  // exponent for each normalisation and rounding carry, ahead of both
  logic [9:0] exp_plus [0:2];
  logic exp_overflow [0:2];
  logic exp_underflow [0:2];

  for (genvar step = 0; step < 3; step++) begin : g_exp
    assign exp_plus[step] = s1_exp + 10'(step);
    assign exp_overflow[step] = !exp_plus[step][9] && exp_plus[step][8:0] >= 9'd255;
    assign exp_underflow[step] = exp_plus[step][9] || exp_plus[step] == 10'd0;
  end

  logic s2_sign;
  logic s2_zero;
  logic [25:0] s2_high;
  logic s2_sticky;
  logic [7:0] s2_exp [0:2];
  logic s2_overflow [0:2];
  logic s2_underflow [0:2];

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_zero <= s1_zero;
    s2_high <= product[47:22];
    s2_sticky <= product[21:0] != 22'd0;
    for (int step = 0; step < 3; step++) begin
      s2_exp[step] <= exp_plus[step][7:0];
      s2_overflow[step] <= exp_overflow[step];
      s2_underflow[step] <= exp_underflow[step];
    end
  end

  // normalise by one place and round
  logic [23:0] mant;
  logic round_bit;
  logic sticky;
  logic increment;
  logic [23:0] mant_next;
  logic carry;
  logic [1:0] step_taken;

  assign mant = s2_high[25] ? s2_high[25:2] : s2_high[24:1];
  assign round_bit = s2_high[25] ? s2_high[1] : s2_high[0];
  assign sticky = s2_sticky | (s2_high[25] & s2_high[0]);
  assign increment = round_bit & (sticky | mant[0]);
  assign mant_next = mant + 24'd1;
  assign carry = increment & (mant == 24'hFF_FFFF);
  assign step_taken = {1'b0, s2_high[25]} + {1'b0, carry};

  // saturate, flush and pack
  logic [31:0] result;

  always_comb begin
    result = {s2_sign, s2_exp[step_taken], increment ? mant_next[22:0] : mant[22:0]};
    if (s2_overflow[step_taken]) begin
      result = {s2_sign, fp_pkg::FP32_MAX_FINITE[30:0]};
    end
    if (s2_zero || s2_underflow[step_taken]) begin
      result = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
