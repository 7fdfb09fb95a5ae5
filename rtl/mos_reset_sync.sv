// Two-stage reset synchroniser, bypassed in test mode.
module mos_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset go through the stages, so assertion is synchronous
  // too and every reset edge inside the block is a timed path.
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
