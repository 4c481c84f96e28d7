// Query slots: two 64 x 256 macros, written over the K word port and read
// once a slot for the half word that meets the K word.
module query_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // query word halves from the K port
  input  logic         write_valid,
  input  logic         write_slot,
  input  logic [5:0]   write_address,
  input  logic         write_part,
  input  logic [127:0] write_data,

  // read request, three phases after the K request it serves
  input  logic         read_valid,
  input  logic         read_slot,
  input  logic [5:0]   read_address,
  input  logic         read_half,
  output logic [127:0] query_word
);

  // part 0 of the word, held for part 1
  logic low_clock;
  logic [127:0] low_part;

  clock_gate u_low_gate (
    .clk(clk),
    .enable(write_valid && !write_part),
    .test_enable(scan_en),
    .gated_clk(low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_part <= write_data;
  end

  // read request register
  logic read_pending;
  logic read_slot_held;
  logic [5:0] read_address_held;
  logic read_half_held;
  logic read_done;
  logic read_done_slot;
  logic read_done_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read_valid;
      read_done <= read_pending;
    end
    read_slot_held <= read_slot;
    read_address_held <= read_address;
    read_half_held <= read_half;
    read_done_slot <= read_slot_held;
    read_done_half <= read_half_held;
  end

  // The scheduler writes only a slot that no taken tile reads, so a write and
  // a read never meet in one macro.
  logic [255:0] slot_data [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_part && write_slot == 1'(slot);
    assign read_here = read_pending && read_slot_held == 1'(slot);

    sram_query u_macro (
      .clk(clk),
      .ce(write_here || read_here),
      .we(write_here),
      .addr(write_here ? write_address : read_address_held),
      .wdata({write_data, low_part}),
      .rdata(slot_data[slot])
    );
  end

  // half word register
  logic word_clock;
  logic [255:0] read_word;

  assign read_word = slot_data[read_done_slot];

  clock_gate u_word_gate (
    .clk(clk),
    .enable(read_done),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    query_word <= read_done_half ? read_word[255:128] : read_word[127:0];
  end

endmodule
