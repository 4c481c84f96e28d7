// FP32 adder, round to nearest even, three cycles.
// The first cycle orders the operands by magnitude and aligns the smaller
// one, keeping every shifted-out bit. The second adds or subtracts with guard,
// round and sticky bits. The third either rounds a sum that needs at most a
// one-place shift either way, or normalises an exact one.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // input rule
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  always_comb begin
    a_exp = a[30:23];
    a_mant = {1'b1, a[22:0]};
    if (a[30:23] == 8'h00) begin
      a_mant = 24'd0;
    end
    if (a[30:23] == 8'hFF) begin
      a_exp = 8'hFE;
      a_mant = 24'hFF_FFFF;
    end

    b_exp = b[30:23];
    b_mant = {1'b1, b[22:0]};
    if (b[30:23] == 8'h00) begin
      b_mant = 24'd0;
    end
    if (b[30:23] == 8'hFF) begin
      b_exp = 8'hFE;
      b_mant = 24'hFF_FFFF;
    end
  end

  // Order on the raw encodings. The input rule keeps that order, and where it
  // turns two different encodings into equal values either order is correct.
  logic a_larger;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] exp_diff;
  logic [4:0] shift;
  logic [23:0] small_mant;
  logic [49:0] aligned;

  assign a_larger = a[30:0] >= b[30:0];
  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign exp_diff = a_larger ? a_minus_b : b_minus_a;
  assign shift = exp_diff[7:5] != 3'd0 ? 5'd31 : exp_diff[4:0];
  assign small_mant = a_larger ? b_mant : a_mant;
  assign aligned = {small_mant, 26'd0} >> shift;

  logic s1_sign;
  logic s1_subtract;
  logic [7:0] s1_exp;
  logic [23:0] s1_large;
  logic [49:0] s1_aligned;

  always_ff @(posedge clk) begin
    s1_sign <= a_larger ? a[31] : b[31];
    s1_subtract <= a[31] ^ b[31];
    s1_exp <= a_larger ? a_exp : b_exp;
    s1_large <= a_larger ? a_mant : b_mant;
    s1_aligned <= aligned;
  end

  // add with guard, round and sticky
  logic [26:0] large_operand;
  logic [26:0] small_operand;
  logic [27:0] sum;

  assign large_operand = {s1_large, 3'b000};
  assign small_operand = {s1_aligned[49:24], s1_aligned[23:0] != 24'd0};
  assign sum = s1_subtract ? {1'b0, large_operand} - {1'b0, small_operand} : {1'b0, large_operand} + {1'b0, small_operand};

  logic s2_sign;
  logic [7:0] s2_exp;
  logic [27:0] s2_sum;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exp <= s1_exp;
    s2_sum <= sum;
  end

  // A sum with its leading one at bit 27, 26 or 25 is rounded. A deeper
  // leading one only comes from cancellation at an exponent difference of 0
  // or 1, where the sum is exact, so that path normalises without rounding.
  logic [1:0] lead;
  logic [23:0] mant;
  logic round_bit;
  logic sticky;
  logic increment;
  logic [23:0] mant_next;
  logic carry;

  always_comb begin
    lead = 2'd2;
    mant = s2_sum[25:2];
    round_bit = s2_sum[1];
    sticky = s2_sum[0];
    if (s2_sum[26]) begin
      lead = 2'd1;
      mant = s2_sum[26:3];
      round_bit = s2_sum[2];
      sticky = s2_sum[1:0] != 2'd0;
    end
    if (s2_sum[27]) begin
      lead = 2'd0;
      mant = s2_sum[27:4];
      round_bit = s2_sum[3];
      sticky = s2_sum[2:0] != 3'd0;
    end
  end

  assign increment = round_bit & (sticky | mant[0]);
  assign mant_next = mant + 24'd1;
  assign carry = increment & (mant == 24'hFF_FFFF);

  // Exponent of the rounded result, with and without the rounding carry,
  // formed ahead of the carry, which then selects one.
  logic [9:0] exp_kept;
  logic [9:0] exp_carried;
  logic [7:0] round_exp;
  logic overflow;
  logic underflow;

  assign exp_kept = {2'b00, s2_exp} + 10'd1 - {8'd0, lead};
  assign exp_carried = {2'b00, s2_exp} + 10'd2 - {8'd0, lead};
  assign round_exp = carry ? exp_carried[7:0] : exp_kept[7:0];
  assign overflow = carry ? exp_carried >= 10'd255 : exp_kept >= 10'd255;
  assign underflow = carry ? exp_carried == 10'd0 : exp_kept == 10'd0;

  // exact path
  logic [6:0] zeros;
  logic [27:0] normal;
  logic [9:0] exact_exp;

  assign zeros = fp_pkg::leading_zeros({s2_sum, 36'd0});
  assign normal = s2_sum << zeros[4:0];
  assign exact_exp = {2'b00, s2_exp} + 10'd1 - {3'd0, zeros};

  // select, saturate, flush and pack
  logic [31:0] result;

  always_comb begin
    if (s2_sum[27:25] != 3'b000) begin
      result = {s2_sign, round_exp, increment ? mant_next[22:0] : mant[22:0]};
      if (overflow) begin
        result = {s2_sign, fp_pkg::FP32_MAX_FINITE[30:0]};
      end
      if (underflow) begin
        result = 32'h0000_0000;
      end
    end else begin
      result = {s2_sign, exact_exp[7:0], normal[26:4]};
      if (zeros[6] || exact_exp[9] || exact_exp == 10'd0) begin
        result = 32'h0000_0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
