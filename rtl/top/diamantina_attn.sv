// diamantina-attn top level: K/V input and banks, scheduler, four partitions, merge
module diamantina_attn
  import attn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,

  // west input stream
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,

  // east result stream
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic [7:0] out_row,
  output logic [2:0] out_beat,
  output logic [31:0] out_lse,
  output logic out_last,

  // east forward stream
  output logic fwd_valid,
  input  logic fwd_ready,
  output logic [255:0] fwd_data,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [7:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  // resets
  logic port_n;
  logic sampled_n;
  logic partition_n;
  logic input_n;
  logic forward_n;
  logic crossbar_n;
  logic scheduler_n;
  logic merge_n;
  logic apb_core_n;
  logic apb_port_n;
  logic apb_logic_n;

  reset_sync u_core_reset (
    .clk(clk),
    .pin_n(rst_n),
    .scan_mode(scan_mode),
    .port_n(port_n),
    .logic_n(),
    .partition_n(partition_n),
    .sampled_n(sampled_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .pin_n(apb_rst_n),
    .scan_mode(scan_mode),
    .port_n(apb_port_n),
    .logic_n(apb_logic_n),
    .partition_n(),
    .sampled_n()
  );

  // A copy of the logic stage for every unit, each placed by its own loads
  reset_stage u_input_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(input_n)
  );

  reset_stage u_forward_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(forward_n)
  );

  reset_stage u_crossbar_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(crossbar_n)
  );

  reset_stage u_scheduler_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(scheduler_n)
  );

  reset_stage u_merge_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(merge_n)
  );

  reset_stage u_apb_core_reset (
    .clk(clk),
    .pin_n(rst_n),
    .sampled_n(sampled_n),
    .scan_mode(scan_mode),
    .logic_n(apb_core_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 5'd0;

  // control and status
  logic enable;
  logic clear;
  logic busy;
  logic header_error;
  logic [31:0] header_errors;
  logic [31:0] kv_beats;
  logic segment_done;
  logic segment_done_east;
  logic segment_done_west;

  // header
  logic header_done;
  logic header_seg;
  logic [8:0] length;
  logic [255:0] doc_starts;
  logic [47:0][31:0] scales;
  logic [1:0][8:0] seg_rows;
  logic [1:0][8:0] seg_rows_east;
  logic release_header;

  // banks and forward path
  logic [255:0] beat_data;
  logic kv_valid;
  logic take_ok;
  logic write_ahead;
  logic bank_write_value;
  logic bank_write_half;
  logic [7:0] bank_write_addr;
  logic [7:0] bank_read;
  logic [7:0][7:0] bank_addr;
  logic [7:0][127:0] bank_data;
  logic kv_idle;
  logic reads_idle;
  logic bank_seg;
  logic [4:0] blocks_loaded;

  // query routing
  logic [3:0] query_block;
  logic route_ready;
  logic [3:0] route_tag;
  logic [3:0] route_mask;
  logic [3:0] route_slot;
  logic route_qsel;
  logic query_done;
  logic [3:0] query_done_block;
  logic [3:0] q_free;
  logic [3:0] q_send;
  logic [3:0] q_slot;
  logic [5:0] q_addr;
  logic q_part;
  logic [3:0] word_select_next;
  logic [3:0][127:0] q_words;

  // partition ports, index = partition
  logic [3:0] tdm_start;
  logic [3:0] cmd_valid;
  logic [3:0] cmd_ready;
  cmd_t [3:0] cmd_data;
  logic [3:0] k_req;
  logic [3:0][7:0] k_addr;
  logic [3:0] v_req;
  logic [3:0][7:0] v_addr;
  logic [3:0] kw_kvalid;
  logic [3:0] kw_qvalid;
  logic [3:0] kw_qslot;
  logic [3:0][5:0] kw_qaddr;
  logic [3:0] kw_qpart;
  logic [3:0][127:0] kw_data;
  logic [3:0] vw_valid;
  logic [3:0][127:0] vw_data;
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [3:0][127:0] res_data;
  logic [3:0][7:0] res_row;
  logic [3:0][3:0] res_beat;
  logic [3:0][1:0] res_kind;
  logic [3:0] res_seg;
  logic [3:0][63:0] res_stat;
  logic [3:0] kv_active;
  logic [3:0][1:0] q_idle;

  kv_input u_kv_input (
    .clk(clk),
    .rst_n(input_n),
    .port_rst_n(port_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .enable(enable),
    .clear(clear),
    .segment_done(segment_done_west),
    .busy(busy),
    .header_error(header_error),
    .header_errors(header_errors),
    .kv_beats(kv_beats),
    .header_done(header_done),
    .header_seg(header_seg),
    .length(length),
    .doc_starts(doc_starts),
    .scales(scales),
    .seg_rows(seg_rows),
    .release_header(release_header),
    .beat_data(beat_data),
    .kv_valid(kv_valid),
    .take_ok(take_ok),
    .write_ahead(write_ahead),
    .bank_write_value(bank_write_value),
    .bank_write_half(bank_write_half),
    .bank_write_addr(bank_write_addr),
    .kv_idle(kv_idle),
    .reads_idle(reads_idle),
    .bank_seg(bank_seg),
    .blocks_loaded(blocks_loaded),
    .query_block(query_block),
    .route_ready(route_ready),
    .route_tag(route_tag),
    .route_mask(route_mask),
    .route_slot(route_slot),
    .route_qsel(route_qsel),
    .query_done(query_done),
    .query_done_block(query_done_block),
    .q_free(q_free),
    .q_send(q_send),
    .q_slot(q_slot),
    .q_addr(q_addr),
    .q_part(q_part),
    .word_select_next(word_select_next),
    .q_words(q_words)
  );

  kv_forward u_kv_forward (
    .clk(clk),
    .rst_n(forward_n),
    .port_rst_n(port_n),
    .scan_en(scan_en),
    .west_valid(kv_valid),
    .west_data(beat_data),
    .take_ok(take_ok),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_data(fwd_data)
  );

  kv_banks u_kv_banks (
    .clk(clk),
    .read_enable(bank_read),
    .read_addr(bank_addr),
    .write_enable(kv_valid),
    .write_value(bank_write_value),
    .write_half(bank_write_half),
    .write_addr(bank_write_addr),
    .write_data(beat_data),
    .read_data(bank_data)
  );

  kv_crossbar u_kv_crossbar (
    .clk(clk),
    .rst_n(crossbar_n),
    .tdm_start(tdm_start),
    .write_ahead(write_ahead),
    .reads_idle(reads_idle),
    .k_req(k_req),
    .k_addr(k_addr),
    .v_req(v_req),
    .v_addr(v_addr),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .bank_data(bank_data),
    .q_send(q_send),
    .q_slot(q_slot),
    .q_addr(q_addr),
    .q_part(q_part),
    .word_select_next(word_select_next),
    .q_words(q_words),
    .q_free(q_free),
    .kw_kvalid(kw_kvalid),
    .kw_qvalid(kw_qvalid),
    .kw_qslot(kw_qslot),
    .kw_qaddr(kw_qaddr),
    .kw_qpart(kw_qpart),
    .kw_data(kw_data),
    .vw_valid(vw_valid),
    .vw_data(vw_data)
  );

  tile_scheduler u_tile_scheduler (
    .clk(clk),
    .rst_n(scheduler_n),
    .scan_en(scan_en),
    .header_done(header_done),
    .header_seg(header_seg),
    .length(length),
    .doc_starts(doc_starts),
    .scales(scales),
    .seg_rows(seg_rows),
    .release_header(release_header),
    .bank_seg(bank_seg),
    .blocks_loaded(blocks_loaded),
    .kv_idle(kv_idle),
    .query_block(query_block),
    .route_ready(route_ready),
    .route_tag(route_tag),
    .route_mask(route_mask),
    .route_slot(route_slot),
    .route_qsel(route_qsel),
    .query_done(query_done),
    .query_done_block(query_done_block),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .q_idle(q_idle),
    .kv_active(kv_active)
  );

  apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_logic_n),
    .apb_port_rst_n(apb_port_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .clk(clk),
    .rst_n(apb_core_n),
    .enable(enable),
    .clear(clear),
    .busy(busy),
    .header_error(header_error),
    .header_errors(header_errors),
    .kv_beats(kv_beats),
    .segment_done(segment_done_west)
  );

  // Row counts cross to the merge in the east strip and segment_done comes
  // back west, each through a register at either end of the long route.
  always_ff @(posedge clk) begin
    seg_rows_east <= seg_rows;
  end

  always_ff @(posedge clk) begin
    if (!merge_n) begin
      segment_done_east <= 1'b0;
    end else begin
      segment_done_east <= segment_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!input_n) begin
      segment_done_west <= 1'b0;
    end else begin
      segment_done_west <= segment_done_east;
    end
  end

  // partitions
  attn_partition u_partition_0 (
    .clk(clk),
    .rst_n(partition_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .part_id(2'd0),
    .tdm_start(tdm_start[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_ready(cmd_ready[0]),
    .cmd_data(cmd_data[0]),
    .k_req(k_req[0]),
    .k_addr(k_addr[0]),
    .v_req(v_req[0]),
    .v_addr(v_addr[0]),
    .kw_kvalid(kw_kvalid[0]),
    .kw_qvalid(kw_qvalid[0]),
    .kw_qslot(kw_qslot[0]),
    .kw_qaddr(kw_qaddr[0]),
    .kw_qpart(kw_qpart[0]),
    .kw_data(kw_data[0]),
    .vw_valid(vw_valid[0]),
    .vw_data(vw_data[0]),
    .res_valid(res_valid[0]),
    .res_ready(res_ready[0]),
    .res_data(res_data[0]),
    .res_row(res_row[0]),
    .res_beat(res_beat[0]),
    .res_kind(res_kind[0]),
    .res_seg(res_seg[0]),
    .res_stat(res_stat[0]),
    .kv_active(kv_active[0]),
    .q_idle(q_idle[0])
  );

  attn_partition u_partition_1 (
    .clk(clk),
    .rst_n(partition_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .part_id(2'd1),
    .tdm_start(tdm_start[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_ready(cmd_ready[1]),
    .cmd_data(cmd_data[1]),
    .k_req(k_req[1]),
    .k_addr(k_addr[1]),
    .v_req(v_req[1]),
    .v_addr(v_addr[1]),
    .kw_kvalid(kw_kvalid[1]),
    .kw_qvalid(kw_qvalid[1]),
    .kw_qslot(kw_qslot[1]),
    .kw_qaddr(kw_qaddr[1]),
    .kw_qpart(kw_qpart[1]),
    .kw_data(kw_data[1]),
    .vw_valid(vw_valid[1]),
    .vw_data(vw_data[1]),
    .res_valid(res_valid[1]),
    .res_ready(res_ready[1]),
    .res_data(res_data[1]),
    .res_row(res_row[1]),
    .res_beat(res_beat[1]),
    .res_kind(res_kind[1]),
    .res_seg(res_seg[1]),
    .res_stat(res_stat[1]),
    .kv_active(kv_active[1]),
    .q_idle(q_idle[1])
  );

  attn_partition u_partition_2 (
    .clk(clk),
    .rst_n(partition_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .part_id(2'd2),
    .tdm_start(tdm_start[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_ready(cmd_ready[2]),
    .cmd_data(cmd_data[2]),
    .k_req(k_req[2]),
    .k_addr(k_addr[2]),
    .v_req(v_req[2]),
    .v_addr(v_addr[2]),
    .kw_kvalid(kw_kvalid[2]),
    .kw_qvalid(kw_qvalid[2]),
    .kw_qslot(kw_qslot[2]),
    .kw_qaddr(kw_qaddr[2]),
    .kw_qpart(kw_qpart[2]),
    .kw_data(kw_data[2]),
    .vw_valid(vw_valid[2]),
    .vw_data(vw_data[2]),
    .res_valid(res_valid[2]),
    .res_ready(res_ready[2]),
    .res_data(res_data[2]),
    .res_row(res_row[2]),
    .res_beat(res_beat[2]),
    .res_kind(res_kind[2]),
    .res_seg(res_seg[2]),
    .res_stat(res_stat[2]),
    .kv_active(kv_active[2]),
    .q_idle(q_idle[2])
  );

  attn_partition u_partition_3 (
    .clk(clk),
    .rst_n(partition_n),
    .scan_en(scan_en),
    .scan_in(8'd0),
    .scan_out(),
    .part_id(2'd3),
    .tdm_start(tdm_start[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_ready(cmd_ready[3]),
    .cmd_data(cmd_data[3]),
    .k_req(k_req[3]),
    .k_addr(k_addr[3]),
    .v_req(v_req[3]),
    .v_addr(v_addr[3]),
    .kw_kvalid(kw_kvalid[3]),
    .kw_qvalid(kw_qvalid[3]),
    .kw_qslot(kw_qslot[3]),
    .kw_qaddr(kw_qaddr[3]),
    .kw_qpart(kw_qpart[3]),
    .kw_data(kw_data[3]),
    .vw_valid(vw_valid[3]),
    .vw_data(vw_data[3]),
    .res_valid(res_valid[3]),
    .res_ready(res_ready[3]),
    .res_data(res_data[3]),
    .res_row(res_row[3]),
    .res_beat(res_beat[3]),
    .res_kind(res_kind[3]),
    .res_seg(res_seg[3]),
    .res_stat(res_stat[3]),
    .kv_active(kv_active[3]),
    .q_idle(q_idle[3])
  );

  // The merge registers the result ports at its inputs.
  softmax_merge u_softmax_merge (
    .clk(clk),
    .rst_n(merge_n),
    .port_rst_n(port_n),
    .scan_en(scan_en),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_row(res_row),
    .res_beat(res_beat),
    .res_kind(res_kind),
    .res_seg(res_seg),
    .res_stat(res_stat),
    .seg_rows(seg_rows_east),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_row(out_row),
    .out_beat(out_beat),
    .out_lse(out_lse),
    .out_last(out_last),
    .segment_done(segment_done)
  );

endmodule
