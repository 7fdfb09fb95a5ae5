// Register block driven into the states in which a register-port reset asserts over set registers.
`timescale 1ns/1ps

module reset_launch_tb;

  localparam realtime PERIOD = 13.333;
  localparam realtime HALF = PERIOD / 2.0;
  localparam realtime PORT_DELAY = 6.7;

  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;

  // DESIGN
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_rst_n = 1'b0;
  logic              axi_clk_en = 1'b0;
  logic              axi_clk;
  logic              core_rst_n;
  logic              axi_rst_sync_n;
  logic [11:0]       s_axi_awaddr = '0;
  logic              s_axi_awvalid = 1'b0;
  logic              s_axi_awready;
  logic [31:0]       s_axi_wdata = '0;
  logic [3:0]        s_axi_wstrb = '0;
  logic              s_axi_wvalid = 1'b0;
  logic              s_axi_wready;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_bvalid;
  logic              s_axi_bready = 1'b0;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              frame_sync = 1'b0;
  logic              event_result = 1'b0;
  logic              rotation_max_clear;
  logic              set_current;
  logic [1:0]        set_criterion;
  logic [2*5-1:0]    set_floor_shift;
  logic [2*8*32-1:0] set_offsets;
  logic              irq;

  mos_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_clk_en     (axi_clk_en),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (1'b0),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n)
  );

  mos_regs u_regs (
    .clk                (clk),
    .axi_clk            (axi_clk),
    .rst_n              (axi_rst_sync_n),
    .axi_clk_en         (axi_clk_en),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (12'h000),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .frame_sync         (frame_sync),
    .core_in_reset      (~core_rst_n),
    .solver_busy        (1'b0),
    .slots_in_use       (4'd0),
    .ingest_discarding  (1'b0),
    .set_in_use         (2'b00),
    .event_result       (event_result),
    .event_framing      (1'b0),
    .event_clamp        (1'b0),
    .rotation_max       (8'd0),
    .rotation_max_clear (rotation_max_clear),
    .set_current        (set_current),
    .set_criterion      (set_criterion),
    .set_floor_shift    (set_floor_shift),
    .set_offsets        (set_offsets),
    .irq                (irq)
  );

  // CLOCKS
  // The register-port clock is clk / 2, with axi_clk_en 6.7 ns into the core cycle that ends at its edge.
  int cycle = 0;

  always #(HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    #(PORT_DELAY);
    axi_clk_en = (cycle % 2 == 1);
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // MASTER
  // Handshakes are judged just before each register-port edge, and the inputs change 1 ns after it.
  event axi_tick;
  bit   take_address;
  bit   take_data;
  bit   take_response;

  always @(negedge clk) begin
    #(HALF - 0.3);
    if (axi_clk_en) begin
      take_address = s_axi_awvalid && s_axi_awready;
      take_data = s_axi_wvalid && s_axi_wready;
      take_response = s_axi_bvalid && s_axi_bready;
      -> axi_tick;
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int ticks = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      @(axi_tick);
      #1.3;
      if (take_address) s_axi_awvalid = 1'b0;
      if (take_data) s_axi_wvalid = 1'b0;
      if (take_response) break;
      if (++ticks == 16) $fatal(1, "reset_launch: write to 0x%03x not answered", address);
    end
    s_axi_bready = 1'b0;
  endtask

  // A frame event applies the armed commit to the set that is not current.
  task automatic commit_settings();
    write_register(ADDRESS_COMMIT, 32'd1);
    wait_cycles(2);
    frame_sync = 1'b1;
    wait_cycles(2);
    frame_sync = 1'b0;
    wait_cycles(4);
  endtask

  task automatic port_reset();
    axi_rst_n = 1'b0;
    wait_cycles(8);
    axi_rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // RUN
  initial begin
    wait_cycles(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(8);

    // Both sets take criterion 1 (AIC) and floor shift 3, and RESULT is pending with its enable, so irq is high.
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    write_register(ADDRESS_CONFIG, 32'h0000_0301);
    commit_settings();
    commit_settings();
    event_result = 1'b1;
    wait_cycles(1);
    event_result = 1'b0;
    wait_cycles(3);
    if (irq !== 1'b1 || set_criterion !== 2'b11 || set_floor_shift !== {5'd3, 5'd3}) begin
      $fatal(1, "reset_launch: irq %b, criteria %b, floor shifts %b before the reset", irq, set_criterion,
             set_floor_shift);
    end
    $display("reset_launch_state irq %b set_criterion %b set_floor_shift %b", irq, set_criterion, set_floor_shift);
    port_reset();

    // A second reset over the reset values launches nothing.
    port_reset();
    $display("reset_launch run done at cycle %0d", cycle);
    $finish;
  end

endmodule
