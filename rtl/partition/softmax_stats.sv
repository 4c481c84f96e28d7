// Softmax step of a row and the statistics file.
// Scores of the row in its score frame land in the score buffer while we keep
// the running maximum of the live ones. In the next frame, at a fixed phase,
// we fold in the row's stored m, run C and the 16 p through the shared adder
// and our exp2, sum S exactly, and write {l', m'} back to the file. The p go to
// the value step, and fx(C, 24) to the row's O update. We use the shared units
// every other phase, on the phases the value step leaves free.
module softmax_stats
  import partition_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PHASE_WIDTH-1:0] phase,

  // scores of the score frame
  input  logic [31:0]            score,
  input  logic                   score_valid,
  input  logic [3:0]             score_key,
  input  logic [15:0]            row_live,

  // row in its softmax frame
  input  logic                   row_valid,
  input  logic [4:0]             row_index,
  input  logic                   row_first,

  // drain reads
  input  logic                   drain_read,
  input  logic [4:0]             drain_row,
  output logic [63:0]            stats_data,

  // shared units
  output logic                   add,
  output logic [31:0]            add_a,
  output logic [31:0]            add_b,
  input  logic [31:0]            sum,
  output logic                   convert,
  output logic [28:0]            convert_count,
  input  logic [31:0]            converted,
  output logic                   multiply,
  output logic [31:0]            multiply_a,
  output logic [31:0]            multiply_b,
  input  logic [31:0]            product,

  output logic [31:0]            scale,
  output logic [16*25-1:0]       probabilities
);

  localparam logic [24:0] E_ONE = 25'h100_0000;

  // first step at or after a given one that the score step leaves free on the converter
  function automatic int convert_step(input int from);
    int result;
    result = (SOFTMAX_START + from) % 2 == VALUE_PARITY ? from + 1 : from;
    while ((SOFTMAX_START + result - DOT_OFFSET) % (4 * SLOT_CYCLES) == 0) begin
      result += 2;
    end
    return result;
  endfunction

  // Steps from the softmax start. The adder takes C at step 2 and p[j] at
  // step 4 + 2j, and exp2 returns them six steps later. fx(C, 24) is then
  // multiplied by l, fx(S, 24) is converted, and l' comes from the adder.
  localparam int STEP_C_OUT = 2 + fp_pkg::ADD_LATENCY + fp_pkg::EXP2_LATENCY;
  localparam int STEP_P_OUT = STEP_C_OUT + 2;
  localparam int STEP_C_CONVERT = convert_step(STEP_C_OUT + 1);
  localparam int STEP_SCALE = STEP_C_CONVERT + fp_pkg::CVT_LATENCY;
  localparam int STEP_SCALED_SUM = STEP_SCALE + fp_pkg::MUL_LATENCY;
  localparam int STEP_S_CONVERT = convert_step(STEP_P_OUT + 31);
  localparam int STEP_S_DONE = STEP_S_CONVERT + fp_pkg::CVT_LATENCY;
  localparam int STEP_L_ADD = STEP_S_DONE + 1;
  localparam int STEP_WRITE = STEP_L_ADD + fp_pkg::ADD_LATENCY;

  // The score buffer entry of key j is read at step 3 + 2j, before the next
  // row's score j overwrites it.
  if (SOFTMAX_START + 3 >= 4 * SLOT_CYCLES + SCORE_LAST || STEP_SCALED_SUM > STEP_S_DONE) begin : g_schedule
    $error("softmax_stats: the step schedule does not fit the frame.");
  end

  // score buffer
  logic [31:0] score_buffer [16];

  for (genvar key = 0; key < 16; key++) begin : g_score
    logic entry_clock;
    logic [31:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(score_valid && score_key == 4'(key)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= score;
    end

    assign score_buffer[key] = entry;
  end

  // running maximum of the live scores
  logic [15:0] live;
  logic [15:0] live_now;
  logic running_valid;
  logic [31:0] running_max;

  assign live_now = score_key == 4'd0 ? row_live : live;

  always_ff @(posedge clk) begin
    if (score_valid && score_key == 4'd0) begin
      live <= row_live;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
    end else if (score_valid) begin
      if (score_key == 4'd0) begin
        running_valid <= live_now[0];
        running_max <= score;
      end else if (live_now[score_key] && (!running_valid || fp_pkg::fp32_less(running_max, score))) begin
        running_valid <= 1'b1;
        running_max <= score;
      end
    end
  end

  // step counter
  logic start;
  logic stepping;
  logic [5:0] step;

  assign start = phase == PHASE_WIDTH'(SOFTMAX_START) && row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step <= '0;
    end else if (start) begin
      stepping <= 1'b1;
      step <= 6'd1;
    end else if (stepping) begin
      step <= step + 6'd1;
      if (step == 6'(STEP_WRITE)) begin
        stepping <= 1'b0;
      end
    end
  end

  function automatic logic at_step(input int target);
    return stepping && step == 6'(target);
  endfunction

  // statistics file
  logic read_enable;
  logic [4:0] read_address;
  logic read_done;
  logic write_enable;
  logic [4:0] write_address;
  logic [63:0] write_data;
  logic [63:0] file_data;
  logic stats_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_enable <= drain_read || (row_valid && phase == PHASE_WIDTH'(SOFTMAX_START - 4));
      read_done <= read_enable;
    end
    read_address <= drain_read ? drain_row : row_index;
  end

  sram_stats u_stats (
    .clk(clk),
    .read_enable(read_enable),
    .read_addr({1'b0, read_address}),
    .read_data(file_data),
    .write_enable(write_enable),
    .write_addr({1'b0, write_address}),
    .write_data(write_data)
  );

  clock_gate u_stats_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(stats_clock)
  );

  always_ff @(posedge stats_clock) begin
    stats_data <= file_data;
  end

  // The first tile of a query block reads m as minus infinity and l as +0
  // without looking at the file.
  logic [31:0] old_max;
  logic [31:0] old_sum;
  logic started;
  logic [31:0] new_max;
  logic [15:0] row_live_held;

  always_ff @(posedge clk) begin
    if (start) begin
      old_max <= stats_data[31:0];
      old_sum <= row_first ? attn_pkg::FP32_ZERO : stats_data[63:32];
      started <= !row_first && stats_data[31:0] != attn_pkg::FP32_NEG_INF;
      row_live_held <= live;
      if (!running_valid) begin
        new_max <= row_first ? attn_pkg::FP32_NEG_INF : stats_data[31:0];
      end else if (row_first || stats_data[31:0] == attn_pkg::FP32_NEG_INF) begin
        new_max <= running_max;
      end else begin
        new_max <= fp_pkg::fp32_less(stats_data[31:0], running_max) ? running_max : stats_data[31:0];
      end
    end
  end

  // adder operands, loaded a step ahead
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] scaled_sum;
  logic [3:0] read_key;

  // read index one step ahead, so the buffer select comes from a flop
  always_ff @(posedge clk) begin
    read_key <= 4'((step - 6'd2) >> 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add <= 1'b0;
    end else begin
      add <= stepping && ((step <= 6'd33 && step[0]) || step == 6'(STEP_L_ADD - 1));
    end
    if (stepping && step >= 6'd3 && step <= 6'd33) begin
      operand_a <= score_buffer[read_key];
    end else if (at_step(STEP_L_ADD - 1)) begin
      operand_a <= scaled_sum;
    end else begin
      operand_a <= old_max;
    end
    if (at_step(STEP_L_ADD - 1)) begin
      operand_b <= converted;
    end else begin
      operand_b <= {~new_max[31], new_max[30:0]};
    end
  end

  assign add_a = operand_a;
  assign add_b = operand_b;

  // exp2 of the subtractions
  logic [24:0] power;

  fp_exp2 u_exp2 (
    .clk(clk),
    .x(sum),
    .e(power)
  );

  // p buffer, selected to zero where masked
  logic [3:0] p_key;
  logic p_step;
  logic [28:0] p_total;

  assign p_key = 4'((step - 6'(STEP_P_OUT)) >> 1);
  assign p_step = stepping && step >= 6'(STEP_P_OUT) && step <= 6'(STEP_P_OUT + 30) && step[0] == STEP_P_OUT[0];

  for (genvar key = 0; key < 16; key++) begin : g_probability
    logic entry_clock;
    logic [24:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(p_step && p_key == 4'(key)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= row_live_held[key] ? power : 25'd0;
    end

    assign probabilities[25 * key +: 25] = entry;
  end

  always_ff @(posedge clk) begin
    if (p_step) begin
      p_total <= (p_key == 4'd0 ? 29'd0 : p_total) + (row_live_held[p_key] ? 29'(power) : 29'd0);
    end
  end

  // C by selection while m is minus infinity
  logic [24:0] rescale;

  always_ff @(posedge clk) begin
    if (at_step(STEP_C_OUT)) begin
      rescale <= started ? power : E_ONE;
    end
  end

  // fx(C, 24) and fx(S, 24), requested from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert <= 1'b0;
      multiply <= 1'b0;
    end else begin
      convert <= at_step(STEP_C_CONVERT - 1) || at_step(STEP_S_CONVERT - 1);
      multiply <= at_step(STEP_SCALE - 1);
    end
    convert_count <= at_step(STEP_C_CONVERT - 1) ? 29'(rescale) : p_total;
  end

  always_ff @(posedge clk) begin
    if (at_step(STEP_SCALE)) begin
      scale <= converted;
    end
  end

  // mul(l, fx(C, 24))
  assign multiply_a = old_sum;
  assign multiply_b = converted;

  always_ff @(posedge clk) begin
    if (at_step(STEP_SCALED_SUM)) begin
      scaled_sum <= product;
    end
  end

  // write {l', m'}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= at_step(STEP_WRITE);
    end
    write_address <= row_index;
    write_data <= {sum, new_max};
  end

endmodule
