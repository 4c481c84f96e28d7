// Attention partition: two query slots, the row pipeline and four output banks.
// Tiles run one row a frame through the score, softmax and value stages, and
// drains send the finished rows of a query block on the result port. Every
// input is registered at its pin and every output leaves from a flop.
module attn_partition
  import partition_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,
  input  logic [1:0]           part_id,
  input  logic                 tdm_start,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  attn_pkg::cmd_t       cmd_data,
  output logic                 k_req,
  output logic [7:0]           k_addr,
  output logic                 v_req,
  output logic [7:0]           v_addr,
  input  logic                 kw_kvalid,
  input  logic                 kw_qvalid,
  input  logic                 kw_qslot,
  input  logic [5:0]           kw_qaddr,
  input  logic                 kw_qpart,
  input  logic [127:0]         kw_data,
  input  logic                 vw_valid,
  input  logic [127:0]         vw_data,
  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [127:0]         res_data,
  output logic [7:0]           res_row,
  output logic [3:0]           res_beat,
  output logic [1:0]           res_kind,
  output logic                 res_seg,
  output logic [63:0]          res_stat,
  output logic                 kv_active,
  output logic [1:0]           q_idle
);

  // sizes we build
  if (LANES == 16) begin : g_sixteen_lanes
    $error("attn_partition: LANES = 16 is not built. Every K and V word would have to serve two rows, and this partition reads one word a row.");
  end else if (LANES != 4 && LANES != 8) begin : g_other_lanes
    $error("attn_partition: LANES must be 4 or 8.");
  end

  // schedule of the shared units
  if (DOT_OFFSET % 2 == VALUE_PARITY) begin : g_parity
    $error("attn_partition: the score and value steps would use the shared units on the same phases.");
  end

  if (VALUE_ROW_LOAD > SLOT_CYCLES * 16 + VALUE_HOLD) begin : g_value_schedule
    $error("attn_partition: the row copy for the O updates comes after the first window of its row.");
  end

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // input registers
  logic reset_n;
  logic [1:0] part_id_in;
  logic tdm_start_in;
  logic cmd_valid_in;
  attn_pkg::cmd_t cmd_data_in;
  logic kw_kvalid_in;
  logic kw_qvalid_in;
  logic kw_qslot_in;
  logic [5:0] kw_qaddr_in;
  logic kw_qpart_in;
  logic [127:0] kw_data_in;
  logic vw_valid_in;
  logic [127:0] vw_data_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    part_id_in <= part_id;
    tdm_start_in <= tdm_start;
    cmd_valid_in <= cmd_valid;
    cmd_data_in <= cmd_data;
    kw_kvalid_in <= kw_kvalid;
    kw_qvalid_in <= kw_qvalid;
    kw_qslot_in <= kw_qslot;
    kw_qaddr_in <= kw_qaddr;
    kw_qpart_in <= kw_qpart;
    kw_data_in <= kw_data;
    vw_valid_in <= vw_valid;
    vw_data_in <= vw_data;
  end

  // control
  logic [PHASE_WIDTH-1:0] phase;
  logic query_read;
  logic query_read_slot;
  logic [5:0] query_read_address;
  logic query_read_half;
  logic [31:0] score_sqk;
  logic [15:0] score_live;
  logic softmax_valid;
  logic [4:0] softmax_row;
  logic softmax_first;
  logic [31:0] softmax_scale;
  logic value_valid;
  logic [4:0] value_row;
  logic value_first;
  logic [31:0] value_sv;
  logic [31:0] value_scale;
  logic value_busy;
  logic drain_start;
  logic drain_qsel;
  logic [3:0] drain_qblock;
  logic [1:0] drain_kind;
  logic drain_seg;
  logic [8:0] drain_length;
  logic drain_ready;
  logic drain_idle;

  partition_control u_control (
    .clk(clk),
    .rst_n(reset_n),
    .part_id(part_id_in),
    .tdm_start(tdm_start_in),
    .cmd_valid(cmd_valid_in),
    .cmd_data(cmd_data_in),
    .cmd_ready(cmd_ready),
    .phase(phase),
    .k_req(k_req),
    .k_addr(k_addr),
    .v_req(v_req),
    .v_addr(v_addr),
    .query_read(query_read),
    .query_read_slot(query_read_slot),
    .query_read_address(query_read_address),
    .query_read_half(query_read_half),
    .score_sqk(score_sqk),
    .score_live(score_live),
    .softmax_valid(softmax_valid),
    .softmax_row(softmax_row),
    .softmax_first(softmax_first),
    .softmax_scale(softmax_scale),
    .value_valid(value_valid),
    .value_row(value_row),
    .value_first(value_first),
    .value_sv(value_sv),
    .value_scale(value_scale),
    .value_busy(value_busy),
    .drain_start(drain_start),
    .drain_qsel(drain_qsel),
    .drain_qblock(drain_qblock),
    .drain_kind(drain_kind),
    .drain_seg(drain_seg),
    .drain_length(drain_length),
    .drain_ready(drain_ready),
    .drain_idle(drain_idle),
    .kv_active(kv_active),
    .q_idle(q_idle)
  );

  // query slots
  logic [127:0] query_word;

  query_buffer u_query (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(kw_qvalid_in),
    .write_slot(kw_qslot_in),
    .write_address(kw_qaddr_in),
    .write_part(kw_qpart_in),
    .write_data(kw_data_in),
    .read_valid(query_read),
    .read_slot(query_read_slot),
    .read_address(query_read_address),
    .read_half(query_read_half),
    .query_word(query_word)
  );

  // shared converter, multipliers and adder
  logic score_convert;
  logic [42:0] score_dot;
  logic score_multiply;
  logic [31:0] score_multiply_a;
  logic [31:0] score_multiply_b;
  logic softmax_add;
  logic [31:0] softmax_add_a;
  logic [31:0] softmax_add_b;
  logic softmax_convert;
  logic [28:0] softmax_count;
  logic softmax_multiply;
  logic [31:0] softmax_multiply_a;
  logic [31:0] softmax_multiply_b;
  logic value_convert;
  logic [46:0] value_sum;
  logic value_multiply;
  logic [31:0] value_multiply_0_a;
  logic [31:0] value_multiply_0_b;
  logic [31:0] value_multiply_1_a;
  logic [31:0] value_multiply_1_b;
  logic value_add;
  logic drain_multiply;
  logic [31:0] drain_multiply_0_a;
  logic [31:0] drain_multiply_1_a;
  logic [31:0] drain_multiply_b;
  logic drain_add;
  logic [31:0] drain_add_a;
  logic [31:0] drain_add_b;
  logic [31:0] converted;
  logic [31:0] product_0;
  logic [31:0] product_1;
  logic [31:0] sum;

  shared_arithmetic u_arithmetic (
    .clk(clk),
    .convert_score(score_convert),
    .score_dot(score_dot),
    .convert_softmax(softmax_convert),
    .softmax_count(softmax_count),
    .convert_value(value_convert),
    .value_sum(value_sum),
    .converted(converted),
    .multiply_0_softmax(softmax_multiply),
    .multiply_0_softmax_a(softmax_multiply_a),
    .multiply_0_softmax_b(softmax_multiply_b),
    .multiply_0_value(value_multiply),
    .multiply_0_value_a(value_multiply_0_a),
    .multiply_0_value_b(value_multiply_0_b),
    .multiply_0_drain(drain_multiply),
    .multiply_0_drain_a(drain_multiply_0_a),
    .multiply_0_drain_b(drain_multiply_b),
    .product_0(product_0),
    .multiply_1_score(score_multiply),
    .multiply_1_score_a(score_multiply_a),
    .multiply_1_score_b(score_multiply_b),
    .multiply_1_value(value_multiply),
    .multiply_1_value_a(value_multiply_1_a),
    .multiply_1_value_b(value_multiply_1_b),
    .multiply_1_drain(drain_multiply),
    .multiply_1_drain_a(drain_multiply_1_a),
    .multiply_1_drain_b(drain_multiply_b),
    .product_1(product_1),
    .add_softmax(softmax_add),
    .add_softmax_a(softmax_add_a),
    .add_softmax_b(softmax_add_b),
    .add_value(value_add),
    .add_value_a(product_0),
    .add_value_b(product_1),
    .add_drain(drain_add),
    .add_drain_a(drain_add_a),
    .add_drain_b(drain_add_b),
    .sum(sum)
  );

  // scores
  logic score_valid;
  logic [3:0] score_key;

  score_array u_score (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .word_valid(kw_kvalid_in),
    .word_data(kw_data_in),
    .query_word(query_word),
    .row_sqk(score_sqk),
    .convert(score_convert),
    .convert_dot(score_dot),
    .converted(converted),
    .multiply(score_multiply),
    .multiply_a(score_multiply_a),
    .multiply_b(score_multiply_b),
    .score_valid(score_valid),
    .score_key(score_key)
  );

  // softmax and statistics
  logic stats_read;
  logic [4:0] stats_row;
  logic [63:0] stats_data;
  logic [16*25-1:0] probabilities;

  softmax_stats u_softmax (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .score(product_1),
    .score_valid(score_valid),
    .score_key(score_key),
    .row_live(score_live),
    .row_valid(softmax_valid),
    .row_index(softmax_row),
    .row_first(softmax_first),
    .drain_read(stats_read),
    .drain_row(stats_row),
    .stats_data(stats_data),
    .add(softmax_add),
    .add_a(softmax_add_a),
    .add_b(softmax_add_b),
    .sum(sum),
    .convert(softmax_convert),
    .convert_count(softmax_count),
    .converted(converted),
    .multiply(softmax_multiply),
    .multiply_a(softmax_multiply_a),
    .multiply_b(softmax_multiply_b),
    .product(product_0),
    .scale(softmax_scale),
    .probabilities(probabilities)
  );

  // values, output banks and drain
  logic beat_valid;
  logic [127:0] beat_data;
  logic [3:0] beat_index;
  logic row_push;
  logic [7:0] row_token;
  logic [1:0] row_kind;
  logic row_seg;
  logic [63:0] row_stat;
  logic [3:0] buffer_count;
  logic row_space;

  value_accumulator u_value (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .part_id(part_id_in),
    .word_valid(vw_valid_in),
    .word_data(vw_data_in),
    .probabilities(probabilities),
    .row_valid(value_valid),
    .row_index(value_row),
    .row_first(value_first),
    .row_sv(value_sv),
    .row_scale(value_scale),
    .value_busy(value_busy),
    .drain_start(drain_start),
    .drain_qsel(drain_qsel),
    .drain_qblock(drain_qblock),
    .drain_kind(drain_kind),
    .drain_seg(drain_seg),
    .drain_length(drain_length),
    .drain_ready(drain_ready),
    .drain_idle(drain_idle),
    .stats_read(stats_read),
    .stats_row(stats_row),
    .stats_data(stats_data),
    .convert(value_convert),
    .convert_sum(value_sum),
    .converted(converted),
    .multiply(value_multiply),
    .multiply_0_a(value_multiply_0_a),
    .multiply_0_b(value_multiply_0_b),
    .multiply_1_a(value_multiply_1_a),
    .multiply_1_b(value_multiply_1_b),
    .drain_multiply(drain_multiply),
    .drain_multiply_0_a(drain_multiply_0_a),
    .drain_multiply_1_a(drain_multiply_1_a),
    .drain_multiply_b(drain_multiply_b),
    .product_0(product_0),
    .product_1(product_1),
    .add(value_add),
    .drain_add(drain_add),
    .drain_add_a(drain_add_a),
    .drain_add_b(drain_add_b),
    .sum(sum),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .row_push(row_push),
    .row_token(row_token),
    .row_kind(row_kind),
    .row_seg(row_seg),
    .row_stat(row_stat),
    .buffer_count(buffer_count),
    .row_space(row_space)
  );

  // result port
  result_buffer #(
    .DEPTH(RESULT_DEPTH)
  ) u_result (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_index(beat_index),
    .row_push(row_push),
    .row_token(row_token),
    .row_kind(row_kind),
    .row_seg(row_seg),
    .row_stat(row_stat),
    .count(buffer_count),
    .row_space(row_space),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_row(res_row),
    .res_beat(res_beat),
    .res_kind(res_kind),
    .res_seg(res_seg),
    .res_stat(res_stat)
  );

endmodule
