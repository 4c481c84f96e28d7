// Signed fixed point (x * 2^-FRAC) to FP32, round to nearest even, two cycles.
// The first cycle takes the magnitude and counts its leading zeros, the second
// normalises, rounds and packs. WIDTH can be at most 64.
module fp_from_fixed #(
  parameter int WIDTH = 32,
  parameter int FRAC = 0
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x,
  output logic [31:0]             y
);

  // magnitude and leading zeros
  logic [WIDTH-1:0] magnitude;
  logic [6:0] zeros;

  assign magnitude = x[WIDTH-1] ? -x : x;
  assign zeros = fp_pkg::leading_zeros({magnitude, {(64 - WIDTH){1'b0}}});

  logic s1_sign;
  logic s1_zero;
  logic [WIDTH-1:0] s1_magnitude;
  logic [5:0] s1_zeros;

  always_ff @(posedge clk) begin
    s1_sign <= x[WIDTH-1];
    s1_zero <= zeros[6];
    s1_magnitude <= magnitude;
    s1_zeros <= zeros[5:0];
  end

  // normalise and round
  localparam int EXP_OFFSET = WIDTH + 126 - FRAC;

  logic [63:0] normal;
  logic [23:0] mant;
  logic increment;
  logic [23:0] mant_next;
  logic carry;

  assign normal = {s1_magnitude, {(64 - WIDTH){1'b0}}} << s1_zeros;
  assign mant = normal[63:40];
  assign increment = normal[39] & (normal[38:0] != 39'd0 || mant[0]);
  assign mant_next = mant + 24'd1;
  assign carry = increment & (mant == 24'hFF_FFFF);

  // exponent with and without the rounding carry, formed during the shift
  logic signed [11:0] exp_kept;
  logic signed [11:0] exp_carried;
  logic overflow;
  logic underflow;

  assign exp_kept = 12'(EXP_OFFSET) - $signed({6'd0, s1_zeros});
  assign exp_carried = 12'(EXP_OFFSET + 1) - $signed({6'd0, s1_zeros});
  assign overflow = carry ? exp_carried >= 12'sd255 : exp_kept >= 12'sd255;
  assign underflow = carry ? exp_carried <= 12'sd0 : exp_kept <= 12'sd0;

  // saturate, flush and pack
  logic [31:0] result;

  always_comb begin
    result = {s1_sign, carry ? exp_carried[7:0] : exp_kept[7:0], increment ? mant_next[22:0] : mant[22:0]};
    if (overflow) begin
      result = {s1_sign, fp_pkg::FP32_MAX_FINITE[30:0]};
    end
    if (s1_zero || underflow) begin
      result = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
