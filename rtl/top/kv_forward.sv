// Carries K/V beats from the west capture register to fwd_ through three
// pipeline registers and a four-entry east buffer, whose output register
// drives the pins. The west spends a credit for every beat it takes and gets
// it back four registers after the beat leaves on fwd_. A stall seen at the
// east pins travels west the same way and holds the west until every credit
// is home, so the next beat finds an empty path and leaves five edges after
// it was taken.
module kv_forward (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,
  input  logic west_valid,
  input  logic [255:0] west_data,
  output logic take_ok,
  output logic fwd_valid,
  input  logic fwd_ready,
  output logic [255:0] fwd_data
);

  localparam int CREDITS = 4;
  localparam int RETURN_STAGES = 4;
  localparam int QUEUE_ENTRIES = CREDITS - 1;

  // west strip, channel and east strip registers
  logic [2:0] stage_valid;
  logic [255:0] stage_data [0:2];

  always_ff @(posedge clk) begin
    stage_data[0] <= west_data;
    stage_data[1] <= stage_data[0];
    stage_data[2] <= stage_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], west_valid};
    end
  end

  // east buffer
  // fwd_ready arrives late at the east pins, so every next state below is
  // worked out twice from flops, for a beat leaving now or not, and
  // fwd_ready only picks between the two.
  logic arriving;
  logic leaving;
  logic output_free;
  logic queue_empty;
  logic push_ready;
  logic push_stall;
  logic pop_ready;
  logic pop_stall;
  logic [255:0] queue_data [0:QUEUE_ENTRIES-1];
  logic [1:0] queue_write;
  logic [1:0] queue_count;
  logic [QUEUE_ENTRIES-1:0] read_select;
  logic [255:0] queue_head;

  assign arriving = stage_valid[2];
  assign leaving = fwd_valid & fwd_ready;
  assign output_free = ~fwd_valid | fwd_ready;
  assign queue_empty = queue_count == 2'd0;
  assign pop_ready = ~queue_empty;
  assign pop_stall = ~fwd_valid & ~queue_empty;
  assign push_ready = arriving & ~queue_empty;
  assign push_stall = arriving & (fwd_valid | ~queue_empty);

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    logic here;
    logic [255:0] data;

    assign here = queue_write == 2'(entry);

    clock_gate u_gate (
      .clk(clk),
      .enable(fwd_ready ? (push_ready & here) : (push_stall & here)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= stage_data[2];
    end

    assign queue_data[entry] = data;
  end

  // queue pointers
  logic [1:0] write_after;
  logic [QUEUE_ENTRIES-1:0] read_after;
  logic [1:0] write_ready;
  logic [1:0] write_stall;
  logic [QUEUE_ENTRIES-1:0] read_ready;
  logic [QUEUE_ENTRIES-1:0] read_stall;
  logic [1:0] count_ready;
  logic [1:0] count_stall;

  assign write_after = queue_write == 2'(QUEUE_ENTRIES - 1) ? 2'd0 : queue_write + 2'd1;
  assign read_after = {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
  assign write_ready = push_ready ? write_after : queue_write;
  assign write_stall = push_stall ? write_after : queue_write;
  assign read_ready = pop_ready ? read_after : read_select;
  assign read_stall = pop_stall ? read_after : read_select;
  assign count_ready = queue_count + {1'b0, push_ready} - {1'b0, pop_ready};
  assign count_stall = queue_count + {1'b0, push_stall} - {1'b0, pop_stall};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_count <= 2'd0;
      read_select <= QUEUE_ENTRIES'(1);
    end else begin
      queue_write <= fwd_ready ? write_ready : write_stall;
      queue_count <= fwd_ready ? count_ready : count_stall;
      read_select <= fwd_ready ? read_ready : read_stall;
    end
  end

  // A beat that finds the queue empty goes straight to the output register,
  // which keeps the five-edge latency through an idle buffer.
  logic output_clock;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_free),
    .test_enable(scan_en),
    .gated_clk(output_clock)
  );

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      queue_head = queue_head | ({256{read_select[entry]}} & queue_data[entry]);
    end
  end

  always_ff @(posedge output_clock) begin
    fwd_data <= queue_empty ? stage_data[2] : queue_head;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= fwd_ready ? (~queue_empty | arriving) : (fwd_valid | ~queue_empty | arriving);
    end
  end

  // credit and stall return
  logic [RETURN_STAGES-1:0] credit_return;
  logic [RETURN_STAGES-1:0] stall_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      stall_return <= '0;
    end else begin
      credit_return <= {credit_return[RETURN_STAGES-2:0], leaving};
      stall_return <= {stall_return[RETURN_STAGES-2:0], fwd_valid & ~fwd_ready};
    end
  end

  // west credit count
  logic [2:0] credits;
  logic [2:0] credits_next;
  logic draining;
  logic draining_next;

  assign credits_next = credits - {2'b00, west_valid} + {2'b00, credit_return[RETURN_STAGES-1]};
  assign draining_next = stall_return[RETURN_STAGES-1] | (draining & (credits_next != 3'(CREDITS)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
      draining <= 1'b0;
    end else begin
      credits <= credits_next;
      draining <= draining_next;
    end
  end

  // The beat in the capture register is already counted, so this says
  // whether a beat taken at the end of the next cycle has a credit.
  assign take_ok = (credits_next != 3'd0) & ~draining_next;

endmodule
