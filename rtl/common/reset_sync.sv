// Reset sampled for assertion and release, with staged copies
module reset_sync (
  input  logic clk,
  input  logic pin_n,
  input  logic scan_mode,
  output logic port_n,
  output logic logic_n,
  output logic partition_n,
  output logic sampled_n
);

  logic logic_stage_n;
  logic partition_stage_n;
  logic partition_pin_n;

  sync_2ff u_sync (
    .clk(clk),
    .d(pin_n),
    .q(sampled_n)
  );

  always_ff @(posedge clk) begin
    logic_stage_n <= sampled_n;
    partition_stage_n <= logic_stage_n;
    partition_pin_n <= partition_stage_n;
  end

  // Ports stay closed until every stage has left reset, so a port never
  // takes a transfer while the logic behind it is still cleared. The last
  // stage copies the register at the partitions' reset pin.
  assign port_n = scan_mode ? pin_n : (sampled_n & logic_stage_n & partition_stage_n & partition_pin_n);
  assign logic_n = scan_mode ? pin_n : logic_stage_n;
  assign partition_n = scan_mode ? pin_n : partition_stage_n;

endmodule
