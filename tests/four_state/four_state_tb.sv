`timescale 1ns/1ps
module four_state_tb;

  localparam real PERIOD_NS = 13.333;
  localparam real DRIVE_NS = 1.0;
  localparam real SAMPLE_NS = 0.05;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;

  // Every input is known from time 0; the design's own state is not.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic [127:0] snap_data = '0;
  logic         snap_last = 1'b0;
  logic [15:0]  snap_tag = '0;
  logic         res_ready = 1'b1;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_rready = 1'b1;
  logic         frame_sync = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  logic         snap_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         irq;
  logic [7:0]   scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  mos dut (.*);

  // CONTROL OUTPUTS
  // scan_out is left out: it carries nothing in functional mode.
  logic [8:0] control;
  assign control = {snap_ready, res_valid, res_last, irq, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_arready, s_axi_rvalid};

  string control_name [9] = '{"s_axi_rvalid", "s_axi_arready", "s_axi_bvalid", "s_axi_wready",
                              "s_axi_awready", "irq", "res_last", "res_valid", "snap_ready"};

  // EDGE COUNTS
  // An AXI4-Lite edge is a core edge that ends a cycle with axi_clk_en high.
  longint core_edges = 0;
  longint axi_edges = 0;
  bit     axi_edge_next = 1'b0;
  logic   sampled_snap_ready;
  logic   sampled_res_valid;
  logic   sampled_res_last;
  logic   sampled_awready;
  logic   sampled_wready;
  logic   sampled_arready;
  logic   sampled_rvalid;
  bit     checking = 1'b0;
  int     unknowns = 0;
  longint checked = 0;

  always @(posedge clk) begin
    core_edges++;
    if (axi_clk_en) begin
      axi_edges++;
    end
  end

  // Outputs are sampled just before each core edge, and inputs change just after it.
  // The resets are low from time 0, and each has acted once its own domain has seen two edges.
  always @(posedge clk) begin
    #(PERIOD_NS - SAMPLE_NS);
    if (core_edges >= 2 && axi_edges >= 2) begin
      checking = 1'b1;
    end
    axi_edge_next = axi_clk_en;
    sampled_snap_ready = snap_ready;
    sampled_res_valid = res_valid;
    sampled_res_last = res_last;
    sampled_awready = s_axi_awready;
    sampled_wready = s_axi_wready;
    sampled_arready = s_axi_arready;
    sampled_rvalid = s_axi_rvalid;
    if (checking) begin
      checked++;
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknowns < 10) begin
            $display("unknown %s in core cycle %0d", control_name[bit_index], core_edges);
          end
          unknowns++;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // AXI4-Lite phase: high in the core cycle that ends at each even core edge
  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      axi_clk_en = core_edges % 2 == 1;
    end
  end

  // REGISTER PORT
  task automatic wait_axi_edge();
    do begin
      @(posedge clk);
    end while (!axi_edge_next);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (!address_done || !data_done) begin
      wait_axi_edge();
      if (sampled_awready === 1'b1 || address_done) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (sampled_wready === 1'b1 || data_done) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      wait_axi_edge();
    end while (sampled_arready !== 1'b1);
    s_axi_arvalid = 1'b0;
    do begin
      wait_axi_edge();
    end while (sampled_rvalid !== 1'b1);
  endtask

  // DETECTION
  logic [127:0] detection_word [0:1279];
  logic [63:0]  result_word [0:2559];
  string        cases_dir;
  int           record;
  int           result_beats = 0;
  bit           result_done = 1'b0;

  always @(posedge clk) begin
    if (sampled_res_valid === 1'b1 && res_ready) begin
      result_beats++;
      if (sampled_res_last === 1'b1) begin
        result_done = 1'b1;
      end
    end
  end

  task automatic send_detection();
    for (int beat = 0; beat < 24; beat++) begin
      snap_valid = 1'b1;
      snap_data = detection_word[record * 32 + 1 + beat];
      snap_last = beat == 23;
      snap_tag = 16'h5a00 + 16'(beat);
      do begin
        @(posedge clk);
      end while (sampled_snap_ready !== 1'b1);
      #(DRIVE_NS);
    end
    snap_valid = 1'b0;
    snap_last = 1'b0;
  endtask

  // SEQUENCE
  int wait_limit;
  int expected_beats;

  always @(posedge clk) begin
    if (core_edges > wait_limit + 100) begin
      $fatal(1, "FOUR-STATE FAIL: stalled, %0d result beats after %0d core cycles", result_beats, core_edges);
    end
  end

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("record=%d", record)) begin
      record = 12;
    end
    if (!$value$plusargs("cycles=%d", wait_limit)) begin
      wait_limit = 9000;
    end
    $readmemh({cases_dir, "/detections.hex"}, detection_word);
    $readmemh({cases_dir, "/results.hex"}, result_word);
    if ($isunknown(detection_word[record * 32 + 24]) || $isunknown(result_word[record * 64])) begin
      $fatal(1, "FOUR-STATE FAIL: no record %0d in %s", record, cases_dir);
    end
    expected_beats = 5 + 4 * int'(result_word[record * 64][19:16]);

    // Both resets are low from time 0 for exactly their minimum lengths. Running the
    // unknown state with the resets off first would only trip the design's own assertions.
    fork
      begin
        wait_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) wait_axi_edge();
        axi_rst_n = 1'b1;
      end
    join

    // an access in the first cycle after the resets
    fork
      send_detection();
      begin
        axi_write(12'h014, 32'h1);
        axi_read(12'h00c);
      end
    join

    while (!result_done && core_edges < wait_limit) begin
      @(posedge clk);
    end
    wait_cycles(20);

    $display("checked %0d core cycles, %0d result beats", checked, result_beats);
    if (unknowns != 0) begin
      $error("FOUR-STATE FAIL: %0d unknown control outputs after the resets acted", unknowns);
    end else if (!result_done) begin
      $error("FOUR-STATE FAIL: no result within %0d core cycles", wait_limit);
    end else if (result_beats != expected_beats) begin
      $error("FOUR-STATE FAIL: %0d result beats, %0d expected", result_beats, expected_beats);
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
