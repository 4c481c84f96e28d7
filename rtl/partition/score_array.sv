// Score lanes of the partition.
// Each K word meets its Q word in the word registers, and we take LANES byte
// products a cycle, shift them to a common scale (2^-18) and sum them exactly
// into the dot product D of a key over its four words. D then goes through
// the shared converter and multiplier as mul(fx(D, 18), sqk), so a score
// leaves every four slots, tagged with its key.
module score_array
  import partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PHASE_WIDTH-1:0] phase,
  input  logic                   word_valid,
  input  logic [127:0]           word_data,
  input  logic [127:0]           query_word,
  input  logic [31:0]            row_sqk,

  // shared converter and multiplier
  output logic                   convert,
  output logic [42:0]            convert_dot,
  input  logic [31:0]            converted,
  output logic                   multiply,
  output logic [31:0]            multiply_a,
  output logic [31:0]            multiply_b,

  output logic                   score_valid,
  output logic [3:0]             score_key
);

  localparam int GROUP_WIDTH = SLOT_SHIFT > 0 ? SLOT_SHIFT : 1;
  localparam int TREE_LEVELS = $clog2(LANES);
  localparam int TREE_STAGES = SCORE_LANE_STAGES - 3;
  localparam int DOT_WIDTH = 43;

  // K word register
  logic key_clock;
  logic [127:0] key_word;
  logic [5:0] word_slot;
  logic word_busy;
  logic [GROUP_WIDTH-1:0] group;

  clock_gate u_key_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_word <= word_data;
    word_slot <= 6'(PHASE_WIDTH'(phase - PHASE_WIDTH'(WORD_ARRIVAL)) >> SLOT_SHIFT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_busy <= 1'b0;
      group <= '0;
    end else if (word_valid) begin
      word_busy <= 1'b1;
      group <= '0;
    end else if (word_busy) begin
      group <= group + 1'b1;
      if (group == GROUP_WIDTH'(SLOT_CYCLES - 1)) begin
        word_busy <= 1'b0;
      end
    end
  end

  // byte products
  logic [7:0] lane_product [LANES];
  logic [4:0] lane_shift [LANES];
  logic [LANES-1:0] lane_negative;
  logic lane_valid;
  logic lane_first;
  logic lane_last;
  logic [3:0] lane_key;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] query_byte;
    logic [7:0] key_byte;

    always_comb begin
      query_byte = query_word[8 * lane +: 8];
      key_byte = key_word[8 * lane +: 8];
      for (int index = 1; index < SLOT_CYCLES; index++) begin
        if (group == GROUP_WIDTH'(index)) begin
          query_byte = query_word[8 * (LANES * index + lane) +: 8];
          key_byte = key_word[8 * (LANES * index + lane) +: 8];
        end
      end
    end

    always_ff @(posedge clk) begin
      lane_product[lane] <= fp_pkg::e4m3_mant(query_byte) * fp_pkg::e4m3_mant(key_byte);
      lane_shift[lane] <= 5'(fp_pkg::e4m3_shift(query_byte)) + 5'(fp_pkg::e4m3_shift(key_byte));
      lane_negative[lane] <= query_byte[7] ^ key_byte[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= word_busy;
    end
    lane_first <= word_slot[1:0] == 2'd0 && group == '0;
    lane_last <= word_slot[1:0] == 2'd3 && group == GROUP_WIDTH'(SLOT_CYCLES - 1);
    lane_key <= word_slot[5:2];
  end

  // Shift to units of 2^-18 and form the one's complement. The missing +1 of
  // each negative lane comes back as a carry-in further down the tree.
  logic signed [36:0] operand [LANES];
  logic [LANES-1:0] operand_negative;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic [3:0] operand_key;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    logic [35:0] magnitude;

    assign magnitude = 36'(lane_product[lane]) << lane_shift[lane];

    always_ff @(posedge clk) begin
      operand[lane] <= lane_negative[lane] ? ~{1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= lane_valid;
    end
    operand_negative <= lane_negative;
    operand_first <= lane_first;
    operand_last <= lane_last;
    operand_key <= lane_key;
  end

  // Adder tree, one level a cycle. Adder i of level l takes the carry of lane
  // (i << l) + (1 << (l - 1)) - 1, and the accumulator the carry of the last
  // lane, each through a spare low bit so that every add stays a two-input
  // adder. Fewer lanes give a shallower tree, which we pad with registers to
  // keep the dot product on the phases the schedule gives it.
  for (genvar level = 1; level <= TREE_STAGES; level++) begin : g_level
    localparam int WIDTH = 37 + (level < TREE_LEVELS ? level : TREE_LEVELS);
    localparam int COUNT = level < TREE_LEVELS ? LANES >> level : 1;

    logic signed [WIDTH-1:0] sum [COUNT];
    logic [LANES-1:0] negative;
    logic valid;
    logic first;
    logic last;
    logic [3:0] key;

    for (genvar index = 0; index < COUNT; index++) begin : g_adder
      localparam int CARRY_LANE = (index << level) + (1 << (level - 1)) - 1;

      if (level == 1) begin : g_from_operands
        logic [WIDTH:0] total;

        assign total = {WIDTH'(operand[2 * index]), 1'b1} + {WIDTH'(operand[2 * index + 1]), operand_negative[CARRY_LANE]};

        always_ff @(posedge clk) begin
          sum[index] <= total[WIDTH:1];
        end
      end else if (level <= TREE_LEVELS) begin : g_from_level
        logic [WIDTH:0] total;

        assign total = {WIDTH'(g_level[level - 1].sum[2 * index]), 1'b1} + {WIDTH'(g_level[level - 1].sum[2 * index + 1]), g_level[level - 1].negative[CARRY_LANE]};

        always_ff @(posedge clk) begin
          sum[index] <= total[WIDTH:1];
        end
      end else begin : g_pad
        always_ff @(posedge clk) begin
          sum[index] <= g_level[level - 1].sum[0];
        end
      end
    end

    if (level == 1) begin : g_tags_from_operands
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= operand_valid;
        end
        negative <= operand_negative;
        first <= operand_first;
        last <= operand_last;
        key <= operand_key;
      end
    end else begin : g_tags_from_level
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= g_level[level - 1].valid;
        end
        negative <= g_level[level - 1].negative;
        first <= g_level[level - 1].first;
        last <= g_level[level - 1].last;
        key <= g_level[level - 1].key;
      end
    end
  end

  // dot product over the four words of a key
  logic signed [DOT_WIDTH-1:0] dot;
  logic [DOT_WIDTH:0] dot_total;
  logic dot_done;
  logic [3:0] dot_key;

  assign dot_total = {g_level[TREE_STAGES].first ? DOT_WIDTH'(0) : dot, 1'b1} + {DOT_WIDTH'(g_level[TREE_STAGES].sum[0]), g_level[TREE_STAGES].negative[LANES - 1]};

  always_ff @(posedge clk) begin
    if (g_level[TREE_STAGES].valid) begin
      dot <= dot_total[DOT_WIDTH:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_done <= 1'b0;
    end else begin
      dot_done <= g_level[TREE_STAGES].valid && g_level[TREE_STAGES].last;
    end
    dot_key <= g_level[TREE_STAGES].key;
  end

  // The row's sqk is taken with its first dot product, because the last keys
  // of a row are still in flight when the next row's request frame begins.
  logic [31:0] sqk;

  always_ff @(posedge clk) begin
    if (dot_done && dot_key == 4'd0) begin
      sqk <= row_sqk;
    end
  end

  // score = mul(fx(D, 18), sqk), through the shared units
  localparam int TAG_DELAY = fp_pkg::CVT_LATENCY + fp_pkg::MUL_LATENCY;

  logic [TAG_DELAY-1:0] tag_valid;
  logic [3:0] tag_key [TAG_DELAY];

  assign convert = dot_done;
  assign convert_dot = dot;
  assign multiply = tag_valid[fp_pkg::CVT_LATENCY-1];
  assign multiply_a = converted;
  assign multiply_b = sqk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DELAY-2:0], dot_done};
    end
    tag_key[0] <= dot_key;
    for (int stage = 1; stage < TAG_DELAY; stage++) begin
      tag_key[stage] <= tag_key[stage - 1];
    end
  end

  assign score_valid = tag_valid[TAG_DELAY-1];
  assign score_key = tag_key[TAG_DELAY-1];

endmodule
