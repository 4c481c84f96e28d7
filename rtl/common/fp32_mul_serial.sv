// FP32 multiplier, round to nearest even, by radix-2 shift and add.
// The start cycle captures both significands and the exponent sum. Each of 24
// iterations adds A or nothing for one bit of B and shifts the sum right, the
// low product bit taking the place of the used multiplier bit. The result is
// rounded, saturated, flushed and packed from the held product, exactly as in
// fp32_mul, so y is valid in the done cycle and stays until the next start.
module fp32_mul_serial (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam int ITERATIONS = 24;

  // control
  logic [4:0] count;
  logic take;
  logic last;

  assign take = start && !busy;
  assign last = busy && count == 5'(ITERATIONS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= last;
      if (take) begin
        busy <= 1'b1;
        count <= 5'd0;
      end else if (last) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 5'd1;
      end
    end
  end

  // input rule, exponent 255 reads as the largest finite value
  logic a_max;
  logic b_max;
  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_max = a[30:23] == 8'hFF;
  assign b_max = b[30:23] == 8'hFF;
  assign a_mant = {1'b1, a[22:0] | {23{a_max}}};
  assign b_mant = {1'b1, b[22:0] | {23{b_max}}};

  logic sign;
  logic zero;
  logic [9:0] exp_sum;
  logic [23:0] multiplicand;
  logic [23:0] high;
  logic [23:0] low;

  // one step
  logic [24:0] partial;

  assign partial = {1'b0, high} + (low[0] ? {1'b0, multiplicand} : 25'd0);

  // The low register starts as B and ends as the low half of the product.
  always_ff @(posedge clk) begin
    if (take) begin
      sign <= a[31] ^ b[31];
      zero <= a[30:23] == 8'h00 || b[30:23] == 8'h00;
      exp_sum <= {2'b00, a_max ? 8'hFE : a[30:23]} + {2'b00, b_max ? 8'hFE : b[30:23]} - 10'd127;
      multiplicand <= a_mant;
      high <= 24'd0;
      low <= b_mant;
    end else if (busy) begin
      high <= partial[24:1];
      low <= {partial[0], low[23:1]};
    end
  end

  // exponent for each normalisation and rounding carry
  logic [9:0] exp_plus [0:2];
  logic exp_overflow [0:2];
  logic exp_underflow [0:2];

  for (genvar step = 0; step < 3; step++) begin : g_exp
    assign exp_plus[step] = exp_sum + 10'(step);
    assign exp_overflow[step] = !exp_plus[step][9] && exp_plus[step][8:0] >= 9'd255;
    assign exp_underflow[step] = exp_plus[step][9] || exp_plus[step] == 10'd0;
  end

  // normalise by one place and round
  logic [23:0] mant;
  logic round_bit;
  logic sticky;
  logic increment;
  logic [23:0] mant_next;
  logic carry;
  logic [1:0] step_taken;

  assign mant = high[23] ? high : {high[22:0], low[23]};
  assign round_bit = high[23] ? low[23] : low[22];
  assign sticky = (low[21:0] != 22'd0) || (high[23] && low[22]);
  assign increment = round_bit && (sticky || mant[0]);
  assign mant_next = mant + 24'd1;
  assign carry = increment && mant == 24'hFF_FFFF;
  assign step_taken = {1'b0, high[23]} + {1'b0, carry};

  // saturate, flush and pack
  always_comb begin
    y = {sign, exp_plus[step_taken][7:0], increment ? mant_next[22:0] : mant[22:0]};
    if (exp_overflow[step_taken]) begin
      y = {sign, fp_pkg::FP32_MAX_FINITE[30:0]};
    end
    if (zero || exp_underflow[step_taken]) begin
      y = 32'h0000_0000;
    end
  end

endmodule
