// FP32 units shared by the score, softmax and value steps and the drain.
// The value step owns every unit on phases of one parity and the score and
// softmax steps on the other, and the drain owns them all while no tile runs,
// so at most one client drives a unit in a cycle and the operands are ORed.
module shared_arithmetic (
  input  logic        clk,

  // converter: fx(x, 33) of a dot product times 2^15, of C or S times 2^9
  input  logic        convert_score,
  input  logic [42:0] score_dot,
  input  logic        convert_softmax,
  input  logic [28:0] softmax_count,
  input  logic        convert_value,
  input  logic [46:0] value_sum,
  output logic [31:0] converted,

  // multiplier 0: O * fx(C, 24), l * fx(C, 24), drain
  input  logic        multiply_0_softmax,
  input  logic [31:0] multiply_0_softmax_a,
  input  logic [31:0] multiply_0_softmax_b,
  input  logic        multiply_0_value,
  input  logic [31:0] multiply_0_value_a,
  input  logic [31:0] multiply_0_value_b,
  input  logic        multiply_0_drain,
  input  logic [31:0] multiply_0_drain_a,
  input  logic [31:0] multiply_0_drain_b,
  output logic [31:0] product_0,

  // multiplier 1: fx(D, 18) * sqk, fx(A, 33) * sv, drain
  input  logic        multiply_1_score,
  input  logic [31:0] multiply_1_score_a,
  input  logic [31:0] multiply_1_score_b,
  input  logic        multiply_1_value,
  input  logic [31:0] multiply_1_value_a,
  input  logic [31:0] multiply_1_value_b,
  input  logic        multiply_1_drain,
  input  logic [31:0] multiply_1_drain_a,
  input  logic [31:0] multiply_1_drain_b,
  output logic [31:0] product_1,

  // adder: subtractions and l', O', lse
  input  logic        add_softmax,
  input  logic [31:0] add_softmax_a,
  input  logic [31:0] add_softmax_b,
  input  logic        add_value,
  input  logic [31:0] add_value_a,
  input  logic [31:0] add_value_b,
  input  logic        add_drain,
  input  logic [31:0] add_drain_a,
  input  logic [31:0] add_drain_b,
  output logic [31:0] sum
);

  // The converter runs fx(x, 33) on 58 bits, so a dot product comes in
  // shifted by 15 and a sum of p by 9, which gives fx(D, 18) and fx(S, 24)
  // exactly.
  localparam int CONVERT_WIDTH = 58;

  logic [CONVERT_WIDTH-1:0] convert_in;

  assign convert_in = ({CONVERT_WIDTH{convert_score}} & {score_dot, 15'd0})
                    | ({CONVERT_WIDTH{convert_softmax}} & {20'd0, softmax_count, 9'd0})
                    | ({CONVERT_WIDTH{convert_value}} & {{11{value_sum[46]}}, value_sum});

  fp_from_fixed #(
    .WIDTH(CONVERT_WIDTH),
    .FRAC(partition_pkg::CONVERT_FRAC)
  ) u_convert (
    .clk(clk),
    .x(convert_in),
    .y(converted)
  );

  // multiplier 0
  logic [31:0] multiplier_0_a;
  logic [31:0] multiplier_0_b;

  assign multiplier_0_a = ({32{multiply_0_softmax}} & multiply_0_softmax_a) | ({32{multiply_0_value}} & multiply_0_value_a) | ({32{multiply_0_drain}} & multiply_0_drain_a);
  assign multiplier_0_b = ({32{multiply_0_softmax}} & multiply_0_softmax_b) | ({32{multiply_0_value}} & multiply_0_value_b) | ({32{multiply_0_drain}} & multiply_0_drain_b);

  fp32_mul u_multiply_0 (
    .clk(clk),
    .a(multiplier_0_a),
    .b(multiplier_0_b),
    .y(product_0)
  );

  // multiplier 1
  logic [31:0] multiplier_1_a;
  logic [31:0] multiplier_1_b;

  assign multiplier_1_a = ({32{multiply_1_score}} & multiply_1_score_a) | ({32{multiply_1_value}} & multiply_1_value_a) | ({32{multiply_1_drain}} & multiply_1_drain_a);
  assign multiplier_1_b = ({32{multiply_1_score}} & multiply_1_score_b) | ({32{multiply_1_value}} & multiply_1_value_b) | ({32{multiply_1_drain}} & multiply_1_drain_b);

  fp32_mul u_multiply_1 (
    .clk(clk),
    .a(multiplier_1_a),
    .b(multiplier_1_b),
    .y(product_1)
  );

  // adder
  logic [31:0] adder_a;
  logic [31:0] adder_b;

  assign adder_a = ({32{add_softmax}} & add_softmax_a) | ({32{add_value}} & add_value_a) | ({32{add_drain}} & add_drain_a);
  assign adder_b = ({32{add_softmax}} & add_softmax_b) | ({32{add_value}} & add_value_b) | ({32{add_drain}} & add_drain_b);

  fp32_add u_add (
    .clk(clk),
    .a(adder_a),
    .b(adder_b),
    .y(sum)
  );

endmodule
