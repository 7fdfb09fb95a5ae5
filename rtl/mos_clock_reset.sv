// Register-port clock gate and the two reset synchronisers.
module mos_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk_en,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic axi_clk,
  output logic core_rst_n,
  output logic axi_rst_sync_n
);

  // The enable goes straight to the gate. Its latch samples the phase in the
  // low half of the cycle that ends at the register-port edge, so a flop in
  // front would pass every edge one core cycle late.
  mos_clock_gate u_axi_gate (
    .clk       (clk),
    .enable    (axi_clk_en),
    .test_mode (test_mode),
    .gated_clk (axi_clk)
  );

  // CORE RESET
  mos_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  // REGISTER-PORT RESET
  mos_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_rst_sync_n)
  );

endmodule
