// One unit's own copy of the logic reset stage
module reset_stage (
  input  logic clk,
  input  logic pin_n,
  input  logic sampled_n,
  input  logic scan_mode,
  output logic logic_n
);

  // Every unit keeps its own register so the reset net stays local. The
  // copies are equal by construction, so keep stops synthesis merging them.
  logic stage_n;

  (* keep *) always_ff @(posedge clk) begin
    stage_n <= sampled_n;
  end

  assign logic_n = scan_mode ? pin_n : stage_n;

endmodule
