// Unit testbench of the clock gate and reset synchronisers in mos_clock_reset.
`timescale 1ns/1ps

module mos_reset_sync_tb;

  localparam realtime PERIOD = 13.333;
  localparam realtime PORT_DELAY = 6.7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_clk_en = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_sync_n;

  mos_clock_reset dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // The phase pattern for the coming cycles, one bit a cycle, applied 6.7 ns
  // into each cycle; an edge of axi_clk is expected exactly where the bit of
  // the cycle before it was set.
  bit      phase_pattern [$];
  bit      enable_last = 1'b0;
  int      edges_expected = 0;
  int      edges_seen = 0;
  realtime last_clk_edge = 0.0;
  realtime last_axi_edge = -1.0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (enable_last || test_mode) begin
      edges_expected++;
    end
    #(PORT_DELAY);
    axi_clk_en = (phase_pattern.size() != 0) ? phase_pattern.pop_front() : 1'b0;
    enable_last = axi_clk_en;
  end

  always @(posedge axi_clk) begin
    edges_seen++;
    last_axi_edge = $realtime;
    check($realtime == last_clk_edge, "axi_clk edge away from a clk edge");
  end

  // High-phase glitches: axi_clk must never rise while clk is high.
  always @(axi_clk) begin
    if (axi_clk) begin
      check(clk, "axi_clk high while clk is low");
    end
  end

  task automatic run_pattern(input int cycles, input int kind);
    for (int i = 0; i < cycles; i++) begin
      case (kind)
        0: phase_pattern.push_back(i % 2 == 1);
        1: phase_pattern.push_back(1'($urandom));
        default: phase_pattern.push_back(1'b0);
      endcase
    end
    repeat (cycles + 1) @(posedge clk);
  endtask

  // A reset input changed just after edge 0 acts at edge 2 of its clock.
  task automatic core_reset_edges(input logic level);
    @(posedge clk);
    #1;
    rst_n = level;
    @(posedge clk);
    #1;
    check(core_rst_n == !level, "core reset moved after one edge");
    @(posedge clk);
    #1;
    check(core_rst_n == level, "core reset not moved after two edges");
  endtask

  task automatic axi_reset_edges(input logic level);
    @(posedge axi_clk);
    #1;
    axi_rst_n = level;
    @(posedge axi_clk);
    #1;
    check(axi_rst_sync_n == !level, "register-port reset moved after one edge");
    @(posedge axi_clk);
    #1;
    check(axi_rst_sync_n == level, "register-port reset not moved after two edges");
  endtask

  initial begin
    repeat (4) @(posedge clk);
    run_pattern(40, 0);
    check(edges_seen == edges_expected && edges_seen == 20, $sformatf("%0d edges, %0d expected", edges_seen, edges_expected));
    run_pattern(400, 1);
    check(edges_seen == edges_expected, $sformatf("random phase: %0d edges, %0d expected", edges_seen, edges_expected));

    // synchronisers, with the register-port clock running
    fork
      run_pattern(200, 0);
      begin
        core_reset_edges(1'b1);
        core_reset_edges(1'b0);
        core_reset_edges(1'b1);
        axi_reset_edges(1'b1);
        axi_reset_edges(1'b0);
        axi_reset_edges(1'b1);
      end
    join
    check(edges_seen == edges_expected, "edges with resets");

    // the register-port reset waits while its clock is stopped
    @(posedge clk);
    #1;
    axi_rst_n = 1'b0;
    run_pattern(20, 2);
    check(axi_rst_sync_n == 1'b1, "register-port reset moved with its clock stopped");
    run_pattern(4, 0);
    check(axi_rst_sync_n == 1'b0, "register-port reset not asserted at two register-port edges");
    axi_rst_n = 1'b1;
    run_pattern(6, 0);
    check(axi_rst_sync_n == 1'b1, "register-port reset not released");

    // test mode: gate open, synchronisers bypassed
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #1;
    check(!core_rst_n && !axi_rst_sync_n, "test mode does not pass the resets through");
    run_pattern(10, 2);
    check(edges_seen == edges_expected, "gate not open in test mode");
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #1;
    check(core_rst_n && axi_rst_sync_n, "test mode does not pass the reset release through");
    @(negedge clk);
    test_mode = 1'b0;
    run_pattern(10, 0);
    check(edges_seen == edges_expected, "edges after test mode");
    $display("checks %0d, register-port edges %0d, errors %0d", checks, edges_seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
