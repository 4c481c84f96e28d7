// Eight K/V banks: K dimensions 16b to 16b + 15 in bank b, V likewise in bank 4 + b
module kv_banks (
  input  logic clk,
  input  logic [7:0] read_enable,
  input  logic [7:0][7:0] read_addr,
  input  logic write_enable,
  input  logic write_value,
  input  logic write_half,
  input  logic [7:0] write_addr,
  input  logic [255:0] write_data,
  output logic [7:0][127:0] read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [2:0] INDEX = 3'(bank);

    logic write_bank;
    logic [7:0] addr;
    logic [127:0] wdata;

    assign write_bank = write_enable & (write_value == INDEX[2]) & (write_half == INDEX[1]);

    // The slot plan keeps reads and writes in different cycles. Should they
    // ever meet, the write wins and the read word is lost.
    assign addr = write_bank ? write_addr : read_addr[bank];
    assign wdata = INDEX[0] ? write_data[255:128] : write_data[127:0];

    sram_kv_bank u_bank (
      .clk(clk),
      .ce(write_bank | read_enable[bank]),
      .we(write_bank),
      .addr(addr),
      .wdata(wdata),
      .rdata(read_data[bank])
    );
  end

endmodule
