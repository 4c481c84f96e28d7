// Latencies and small combinational helpers for the FP32 units
package fp_pkg;

  // pipeline latencies, input cycle to result cycle
  parameter int MUL_LATENCY = 3;
  parameter int ADD_LATENCY = 3;
  parameter int CVT_LATENCY = 2;
  parameter int EXP2_LATENCY = 3;
  parameter int LOG2_LATENCY = 4;

  // iterative units, start cycle to done cycle
  parameter int RECIP_CYCLES = 15;
  parameter int RECIP_RADIX2_CYCLES = 28;
  parameter int MUL_SERIAL_CYCLES = 25;

  parameter logic [31:0] FP32_MAX_FINITE = 32'h7F7F_FFFF;

  // denormal to +0, exponent 255 to max finite of its sign
  function automatic logic [31:0] fp32_read(input logic [31:0] a);
    logic [31:0] result;
    result = a;
    if (a[30:23] == 8'h00) begin
      result = 32'h0000_0000;
    end
    if (a[30:23] == 8'hFF) begin
      result = {a[31], FP32_MAX_FINITE[30:0]};
    end
    return result;
  endfunction

  // a < b on values read with the input rule
  function automatic logic fp32_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] a_read;
    logic [31:0] b_read;
    logic result;
    a_read = fp32_read(a);
    b_read = fp32_read(b);
    if (a_read[31] != b_read[31]) begin
      result = a_read[31];
    end else if (a_read[31]) begin
      result = a_read[30:0] > b_read[30:0];
    end else begin
      result = a_read[30:0] < b_read[30:0];
    end
    return result;
  endfunction

  // leading zeros of a left-aligned value, 64 when it is zero
  function automatic logic [6:0] leading_zeros(input logic [63:0] value);
    logic [63:0] found;
    logic [5:0] count [0:63];
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      found[bit_index] = value[63 - bit_index];
      count[bit_index] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < (32 >> level); group++) begin
        count[group] = found[2 * group] ? count[2 * group] : count[2 * group + 1] | (6'd1 << level);
        found[group] = found[2 * group] | found[2 * group + 1];
      end
    end
    return found[0] ? {1'b0, count[0]} : 7'd64;
  endfunction

  // Kogge-Stone sum of two 64-bit values
  function automatic logic [63:0] prefix_sum(input logic [63:0] x, input logic [63:0] z);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    generate_bits = x & z;
    propagate_bits = x ^ z;
    for (int distance = 1; distance < 64; distance = distance * 2) begin
      generate_bits = generate_bits | (propagate_bits & (generate_bits << distance));
      propagate_bits = propagate_bits & ((propagate_bits << distance) | ((64'd1 << distance) - 64'd1));
    end
    return (x ^ z) ^ {generate_bits[62:0], 1'b0};
  endfunction

  // E4M3 magnitude as mant * 2^(shift - 9)
  function automatic logic [3:0] e4m3_mant(input logic [7:0] b);
    logic [3:0] result;
    if (b[6:0] == 7'h7F) begin
      result = 4'd0;
    end else if (b[6:3] == 4'd0) begin
      result = {1'b0, b[2:0]};
    end else begin
      result = {1'b1, b[2:0]};
    end
    return result;
  endfunction

  // NaN codes give shift 14 with mant 0, so their value is zero.
  function automatic logic [3:0] e4m3_shift(input logic [7:0] b);
    logic [3:0] result;
    if (b[6:3] == 4'd0) begin
      result = 4'd0;
    end else begin
      result = b[6:3] - 4'd1;
    end
    return result;
  endfunction

endpackage
