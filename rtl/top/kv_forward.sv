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
  logic arriving;
  logic leaving;
  logic output_free;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic [255:0] queue_data [0:QUEUE_ENTRIES-1];
  logic [1:0] queue_write;
  logic [1:0] queue_count;
  logic [QUEUE_ENTRIES-1:0] read_select;
  logic [255:0] queue_head;

  assign arriving = stage_valid[2];
  assign leaving = fwd_valid & fwd_ready;
  assign output_free = ~fwd_valid | leaving;
  assign queue_empty = queue_count == 2'd0;
  assign queue_pop = output_free & ~queue_empty;
  assign queue_push = arriving & ~(output_free & queue_empty);

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic entry_clock;
    logic [255:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(queue_push & (queue_write == 2'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= stage_data[2];
    end

    assign queue_data[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_count <= 2'd0;
      read_select <= QUEUE_ENTRIES'(1);
    end else begin
      if (queue_push) begin
        queue_write <= queue_write == 2'(QUEUE_ENTRIES - 1) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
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
    end else if (output_free) begin
      fwd_valid <= ~queue_empty | arriving;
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
