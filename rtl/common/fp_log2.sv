// log2 of an FP32 value l >= 1, four cycles.
// The first cycle looks up G[i] and the step G[i+1] - G[i] for the top eight
// fraction bits. The second forms e * 2^39 + G[i] * 2^15 + 2^14 + step * r in
// carry-save form, the third adds the rows, which gives e * 2^24 + g above
// bit 15, and counts leading zeros, and the fourth converts to FP32.
module fp_log2 (
  input  logic        clk,
  input  logic [31:0] l,
  output logic [31:0] y
);

  // input rule and table lookup
  logic [31:0] value;
  logic below_one;
  logic [23:0] level [0:255];
  logic [16:0] step [0:255];

  assign value = fp_pkg::fp32_read(l);
  assign below_one = value[31] || value[30:23] < 8'd127;

  for (genvar entry = 0; entry < 256; entry++) begin : g_table
    assign level[entry] = 24'(fp_tables_pkg::log2_entry(entry));
    assign step[entry] = 17'(fp_tables_pkg::log2_entry(entry + 1) - fp_tables_pkg::log2_entry(entry));
  end

  logic s1_below_one;
  logic [6:0] s1_exp;
  logic [23:0] s1_level;
  logic [16:0] s1_step;
  logic [14:0] s1_fraction;

  always_ff @(posedge clk) begin
    s1_below_one <= below_one;
    s1_exp <= 7'(value[30:23] - 8'd127);
    s1_level <= level[value[22:15]];
    s1_step <= step[value[22:15]];
    s1_fraction <= value[14:0];
  end

  // carry-save rows
  localparam int LEVELS = 6;

  function automatic int tree_rows(input int level);
    case (level)
      0: tree_rows = 17;
      1: tree_rows = 12;
      2: tree_rows = 8;
      3: tree_rows = 6;
      4: tree_rows = 4;
      5: tree_rows = 3;
      default: tree_rows = 2;
    endcase
  endfunction


  // one array per tree level, so a simulator tracks the levels apart
  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    logic [45:0] rows [0:16];
  end

  assign g_tree[0].rows[0] = {s1_exp, s1_level, 15'd0};
  assign g_tree[0].rows[1] = 46'h4000;

  for (genvar row = 0; row < 15; row++) begin : g_partial
    assign g_tree[0].rows[row + 2] = s1_fraction[row] ? {29'd0, s1_step} << row : 46'd0;
  end

  for (genvar tree_level = 0; tree_level < LEVELS; tree_level++) begin : g_level
    localparam int GROUPS = tree_rows(tree_level) / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_csa
      assign g_tree[tree_level + 1].rows[2 * group] = g_tree[tree_level].rows[3 * group] ^ g_tree[tree_level].rows[3 * group + 1] ^ g_tree[tree_level].rows[3 * group + 2];
      assign g_tree[tree_level + 1].rows[2 * group + 1] = {(g_tree[tree_level].rows[3 * group][44:0] & g_tree[tree_level].rows[3 * group + 1][44:0]) | (g_tree[tree_level].rows[3 * group][44:0] & g_tree[tree_level].rows[3 * group + 2][44:0]) | (g_tree[tree_level].rows[3 * group + 1][44:0] & g_tree[tree_level].rows[3 * group + 2][44:0]), 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < tree_rows(tree_level); row++) begin : g_pass
      assign g_tree[tree_level + 1].rows[row - GROUPS] = g_tree[tree_level].rows[row];
    end
  end

  logic s2_below_one;
  logic [45:0] s2_sum;
  logic [45:0] s2_carry;

  always_ff @(posedge clk) begin
    s2_below_one <= s1_below_one;
    s2_sum <= g_tree[LEVELS].rows[0];
    s2_carry <= g_tree[LEVELS].rows[1];
  end

  // add and count leading zeros
  logic [45:0] total;
  logic [31:0] fixed;
  logic [6:0] zeros;

  assign total = s2_sum + s2_carry;
  assign fixed = {1'b0, total[45:15]};
  assign zeros = fp_pkg::leading_zeros({fixed, 32'd0});

  logic s3_zero;
  logic [31:0] s3_fixed;
  logic [4:0] s3_zeros;

  always_ff @(posedge clk) begin
    s3_zero <= s2_below_one || zeros[6];
    s3_fixed <= fixed;
    s3_zeros <= zeros[4:0];
  end

  // normalise, round and pack
  logic [31:0] normal;
  logic [23:0] mant;
  logic increment;
  logic [24:0] rounded;
  logic [7:0] exp_final;

  assign normal = s3_fixed << s3_zeros;
  assign mant = normal[31:8];
  assign increment = normal[7] & (normal[6:0] != 7'd0 || mant[0]);
  assign rounded = {1'b0, mant} + {24'd0, increment};
  assign exp_final = 8'd134 - {3'd0, s3_zeros} + {7'd0, rounded[24]};

  always_ff @(posedge clk) begin
    y <= s3_zero ? 32'h0000_0000 : {1'b0, exp_final, rounded[22:0]};
  end

endmodule
