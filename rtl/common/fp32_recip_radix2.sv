// FP32 reciprocal, round to nearest even, by radix-2 restoring division.
// The start cycle captures the significand M. Twenty-six iterations then
// produce Q = floor(2^48 / M) one bit at a time, comparing twice the
// remainder with M. A last cycle rounds Q, using the remainder as sticky, and
// packs the result exactly as fp32_recip does, in about half its area.
module fp32_recip_radix2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam int ITERATIONS = 26;

  // control
  logic [4:0] count;
  logic take;
  logic last;

  assign take = start && !busy;
  assign last = busy && count == 5'(ITERATIONS);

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

  // operand capture
  logic [31:0] operand;
  logic [23:0] operand_mant;

  assign operand = fp_pkg::fp32_read(a);
  assign operand_mant = {1'b1, operand[22:0]};

  logic sign;
  logic zero;
  logic [7:0] exp_in;
  logic [23:0] divisor;
  logic [23:0] remainder;
  logic [25:0] quotient;

  // bit selection
  logic [25:0] minus_one;
  logic [23:0] remainder_next;
  logic digit;

  assign minus_one = {1'b0, remainder, 1'b0} - {2'b00, divisor};
  assign digit = !minus_one[25];
  assign remainder_next = digit ? minus_one[23:0] : {remainder[22:0], 1'b0};

  // The remainder starts at 2^22, so 26 bits divide 2^48 by M.
  always_ff @(posedge clk) begin
    if (take) begin
      sign <= operand[31];
      zero <= operand[30:23] == 8'h00;
      exp_in <= operand[30:23];
      divisor <= operand_mant;
      remainder <= 24'h40_0000;
      quotient <= 26'd0;
    end else if (busy && !last) begin
      remainder <= remainder_next;
      quotient <= {quotient[24:0], digit};
    end
  end

  // round and pack
  logic [23:0] mant;
  logic increment;
  logic [24:0] rounded;
  logic [9:0] exp_final;
  logic [31:0] result;

  assign mant = quotient[25] ? 24'h80_0000 : quotient[24:1];
  assign increment = !quotient[25] && quotient[0] && (remainder != 24'd0 || mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, increment};
  assign exp_final = 10'd253 - {2'b00, exp_in} + {9'd0, quotient[25]} + {9'd0, rounded[24]};

  always_comb begin
    result = {sign, exp_final[7:0], rounded[22:0]};
    if (exp_final[9] || exp_final == 10'd0) begin
      result = 32'h0000_0000;
    end
    if (zero) begin
      result = fp_pkg::FP32_MAX_FINITE;
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      y <= result;
    end
  end

endmodule
