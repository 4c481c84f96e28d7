// FP32 reciprocal, round to nearest even, by radix-4 restoring division.
// The start cycle captures the significand M and 3M. Thirteen iterations then
// produce Q = floor(2^48 / M) two bits at a time, comparing four times the
// remainder with M, 2M and 3M in parallel. A last cycle rounds Q, using the
// remainder as sticky, and packs the result.
module fp32_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  localparam int ITERATIONS = 13;

  // control
  logic [3:0] count;
  logic take;
  logic last;

  assign take = start && !busy;
  assign last = busy && count == 4'(ITERATIONS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
    end else begin
      done <= last;
      if (take) begin
        busy <= 1'b1;
        count <= 4'd0;
      end else if (last) begin
        busy <= 1'b0;
      end else if (busy) begin
        count <= count + 4'd1;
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
  logic [25:0] divisor_triple;
  logic [23:0] remainder;
  logic [25:0] quotient;

  // digit selection
  logic [26:0] minus_one;
  logic [26:0] minus_two;
  logic [26:0] minus_three;
  logic [23:0] remainder_next;
  logic [1:0] digit;

  assign minus_one = {1'b0, remainder, 2'b00} - {3'b000, divisor};
  assign minus_two = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0};
  assign minus_three = {1'b0, remainder, 2'b00} - {1'b0, divisor_triple};

  always_comb begin
    digit = 2'd0;
    remainder_next = {remainder[21:0], 2'b00};
    if (!minus_one[26]) begin
      digit = 2'd1;
      remainder_next = minus_one[23:0];
    end
    if (!minus_two[26]) begin
      digit = 2'd2;
      remainder_next = minus_two[23:0];
    end
    if (!minus_three[26]) begin
      digit = 2'd3;
      remainder_next = minus_three[23:0];
    end
  end

  // The remainder starts at 2^22, so 13 digits divide 2^48 by M.
  always_ff @(posedge clk) begin
    if (take) begin
      sign <= operand[31];
      zero <= operand[30:23] == 8'h00;
      exp_in <= operand[30:23];
      divisor <= operand_mant;
      divisor_triple <= {2'b00, operand_mant} + {1'b0, operand_mant, 1'b0};
      remainder <= 24'h40_0000;
      quotient <= 26'd0;
    end else if (busy && !last) begin
      remainder <= remainder_next;
      quotient <= {quotient[23:0], digit};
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
