module core_reset_probe (
  input  logic        clk,
  input  logic        core_rst_n,          // the core's synchronised reset
  input  logic        snap_ready,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  input  logic        s_axi_awready,
  input  logic        s_axi_wready,
  input  logic        s_axi_bvalid,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arready,
  input  logic        s_axi_rvalid,
  input  logic [31:0] s_axi_rdata,
  input  logic        irq
);

  // UNKNOWN VALUES AS THE RESET ASSERTS
  // Values are sampled just before each edge. The synchronised reset falls at an edge, the tree's clear and
  // preset arcs then move its flops, and the registers that those paths reach take their next value at the
  // following edge, where a path that misses setup leaves any value. Just after that edge each register of
  // the exception list is made unknown, through a force released at once, so that it keeps the unknown value
  // until the design writes it again.
  int   assertions = 0;
  int   unknown = 0;
  logic previous_reset = 1'b0;
  bit   deposit = 1'b0;

  always @(posedge clk) begin
    deposit <= previous_reset === 1'b1 && core_rst_n === 1'b0;
    previous_reset <= core_rst_n;
  end

  always @(negedge clk) begin
    if (deposit) begin
      assertions++;
      `include "core_reset_deposits.svh"
    end
  end

  // OUTPUTS AFTER THE RESET
  // Out of reset every control output is known, and data is known where its valid is high. The bench compares
  // the results that follow.
  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $error("core_reset_probe: %s unknown at %0t, after %0d core resets with the listed registers unknown",
             name, $time, assertions);
    end
  endtask

  always @(posedge clk) begin
    if (assertions > 0 && core_rst_n === 1'b1) begin
      check_known("snap_ready", 64'(snap_ready));
      check_known("res_valid", 64'(res_valid));
      check_known("irq", 64'(irq));
      check_known("s_axi_awready", 64'(s_axi_awready));
      check_known("s_axi_wready", 64'(s_axi_wready));
      check_known("s_axi_bvalid", 64'(s_axi_bvalid));
      check_known("s_axi_arready", 64'(s_axi_arready));
      check_known("s_axi_rvalid", 64'(s_axi_rvalid));
      if (res_valid === 1'b1) begin
        check_known("res_data", res_data);
        check_known("res_last", 64'(res_last));
      end
      if (s_axi_bvalid === 1'b1) check_known("s_axi_bresp", 64'(s_axi_bresp));
      if (s_axi_rvalid === 1'b1) check_known("s_axi_rdata", 64'(s_axi_rdata));
    end
  end

  final $display("core_reset_probe assertions %0d unknown %0d", assertions, unknown);

endmodule

bind mos core_reset_probe u_core_reset_probe (
  .clk           (clk),
  .core_rst_n    (core_rst_n),
  .snap_ready    (snap_ready),
  .res_valid     (res_valid),
  .res_last      (res_last),
  .res_data      (res_data),
  .s_axi_awready (s_axi_awready),
  .s_axi_wready  (s_axi_wready),
  .s_axi_bvalid  (s_axi_bvalid),
  .s_axi_bresp   (s_axi_bresp),
  .s_axi_arready (s_axi_arready),
  .s_axi_rvalid  (s_axi_rvalid),
  .s_axi_rdata   (s_axi_rdata),
  .irq           (irq)
);
