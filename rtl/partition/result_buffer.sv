// Result beat buffer and the registers of the result port.
// Beats wait in a small buffer and the row data (token, kind, segment and
// statistic) in a two-entry queue beside it. The port registers load the
// next beat in the cycle the current one is taken, so res_ready is the one
// partition input that reaches logic before a flop. Its pin is on the east
// edge beside the result pins for that reason.
module result_buffer #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_index,
  input  logic         row_push,
  input  logic [7:0]   row_token,
  input  logic [1:0]   row_kind,
  input  logic         row_seg,
  input  logic [63:0]  row_stat,
  output logic [3:0]   count,
  output logic         row_space,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic [7:0]   res_row,
  output logic [3:0]   res_beat,
  output logic [1:0]   res_kind,
  output logic         res_seg,
  output logic [63:0]  res_stat
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  // beat buffer
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [127:0] entry_data [DEPTH];
  logic [3:0] entry_beat [DEPTH];
  logic empty;
  logic take;
  logic pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [127:0] data;
    logic [3:0] beat;

    clock_gate u_gate (
      .clk(clk),
      .enable(beat_valid && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= beat_data;
      beat <= beat_index;
    end

    assign entry_data[entry] = data;
    assign entry_beat[entry] = beat;
  end

  // res_ready arrives late, so every next state is formed for both of its
  // values and res_ready only selects between them.
  logic pop_when_ready;
  logic pop_when_held;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [3:0] count_kept;
  logic [3:0] count_popped;

  assign empty = count == 4'd0;
  assign take = !res_valid || res_ready;
  assign pop_when_ready = !empty;
  assign pop_when_held = !res_valid && !empty;
  assign pop = res_ready ? pop_when_ready : pop_when_held;
  assign read_pointer_next = read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
  assign count_kept = count + 4'(beat_valid);
  assign count_popped = count + 4'(beat_valid) - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  // row queue
  logic [1:0] row_count;
  logic row_write;
  logic row_read;
  logic [74:0] row_entry [2];
  logic [74:0] row_head;
  logic row_pop;

  logic last_beat_ahead;

  assign row_space = row_count != 2'd2;
  assign row_head = row_entry[row_read];
  assign last_beat_ahead = entry_beat[read_pointer] == 4'd15;
  assign row_pop = pop && last_beat_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= '0;
      row_write <= 1'b0;
      row_read <= 1'b0;
    end else begin
      if (row_push) begin
        row_write <= !row_write;
      end
      if (row_pop) begin
        row_read <= !row_read;
      end
      row_count <= row_count + 2'(row_push) - 2'(row_pop);
    end
    if (row_push) begin
      row_entry[row_write] <= {row_token, row_kind, row_seg, row_stat};
    end
  end

  // port registers
  logic port_clock;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (take) begin
      res_valid <= !empty;
    end
  end

  always_ff @(posedge port_clock) begin
    res_data <= entry_data[read_pointer];
    res_beat <= entry_beat[read_pointer];
    {res_row, res_kind, res_seg, res_stat} <= row_head;
  end

endmodule
