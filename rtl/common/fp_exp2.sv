// exp2 of a non-positive FP32 value as an integer in units of 2^-24, three cycles.
// The first cycle turns -x into fixed point y (16 fraction bits), splits it
// into the shift n, table index i and fraction r, and looks up T[i] and the
// step T[i] - T[i+1]. The second forms 256 T[i] + 127 - step * r in
// carry-save form, and the third adds the two rows and shifts right by n + 8.
module fp_exp2 (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [24:0] e
);

  // input rule and fixed point
  logic [7:0] exp_field;
  logic [23:0] mant;
  logic at_least_25;
  logic [7:0] shift;
  logic [20:0] fixed;

  assign exp_field = x[30:23] == 8'hFF ? 8'hFE : x[30:23];
  assign mant = {1'b1, x[22:0] | {23{x[30:23] == 8'hFF}}};
  assign at_least_25 = exp_field > 8'd131 || (exp_field == 8'd131 && mant >= 24'hC8_0000);
  assign shift = 8'd134 - exp_field;

  // Non-negative and tiny inputs give y = 0 and so T[0] = 2^24. A result of
  // zero is made by a shift of 31, which clears every bit of the sum.
  always_comb begin
    fixed = 21'(mant >> shift[4:0]);
    if (!x[31] || exp_field < 8'd110) begin
      fixed = 21'd0;
    end
    if (x[31] && at_least_25) begin
      fixed = {5'd31, 16'd0};
    end
  end

  // table lookup
  logic [24:0] level [0:255];
  logic [15:0] step [0:255];

  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign level[entry] = fp_tables_pkg::exp2_entry(entry);
    assign step[entry] = 16'(fp_tables_pkg::exp2_entry(entry) - fp_tables_pkg::exp2_entry(entry + 1));
  end

  logic [4:0] s1_shift;
  logic [7:0] s1_fraction;
  logic [24:0] s1_level;
  logic [15:0] s1_step;

  always_ff @(posedge clk) begin
    s1_shift <= fixed[20:16];
    s1_fraction <= fixed[7:0];
    s1_level <= level[fixed[15:8]];
    s1_step <= step[fixed[15:8]];
  end

  // Rows of 256 T + 127 - step * r, modulo 2^33. Each subtracted row is the
  // complemented step without its +2^k, and those terms add up to r, which
  // fills the low byte of the first row.
  localparam int LEVELS = 5;

  function automatic int tree_rows(input int level);
    case (level)
      0: tree_rows = 10;
      1: tree_rows = 7;
      2: tree_rows = 5;
      3: tree_rows = 4;
      4: tree_rows = 3;
      default: tree_rows = 2;
    endcase
  endfunction


  // one array per tree level, so a simulator tracks the levels apart
  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    logic [32:0] rows [0:9];
  end

  assign g_tree[0].rows[0] = {s1_level, s1_fraction};
  assign g_tree[0].rows[1] = 33'd127;

  for (genvar row = 0; row < 8; row++) begin : g_partial
    assign g_tree[0].rows[row + 2] = s1_fraction[row] ? ~{17'd0, s1_step} << row : 33'd0;
  end

  for (genvar tree_level = 0; tree_level < LEVELS; tree_level++) begin : g_level
    localparam int GROUPS = tree_rows(tree_level) / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      assign g_tree[tree_level + 1].rows[2 * group] = g_tree[tree_level].rows[3 * group] ^ g_tree[tree_level].rows[3 * group + 1] ^ g_tree[tree_level].rows[3 * group + 2];
      assign g_tree[tree_level + 1].rows[2 * group + 1] = {(g_tree[tree_level].rows[3 * group][31:0] & g_tree[tree_level].rows[3 * group + 1][31:0]) | (g_tree[tree_level].rows[3 * group][31:0] & g_tree[tree_level].rows[3 * group + 2][31:0]) | (g_tree[tree_level].rows[3 * group + 1][31:0] & g_tree[tree_level].rows[3 * group + 2][31:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < tree_rows(tree_level); row++) begin : g_pass
      assign g_tree[tree_level + 1].rows[row - GROUPS] = g_tree[tree_level].rows[row];
    end
  end

  logic [4:0] s2_shift;
  logic [32:0] s2_sum;
  logic [32:0] s2_carry;

  always_ff @(posedge clk) begin
    s2_shift <= s1_shift;
    s2_sum <= g_tree[LEVELS].rows[0];
    s2_carry <= g_tree[LEVELS].rows[1];
  end

  // add and shift
  logic [32:0] total;

  assign total = s2_sum + s2_carry;

  always_ff @(posedge clk) begin
    e <= total[32:8] >> s2_shift;
  end

endmodule
