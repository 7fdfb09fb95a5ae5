// Register-port reset swept across the scoring of one detection in the idle block.
`timescale 1ns/1ps

module reset_sweep_tb;

  // TIMING
  // Inputs change just after a core edge, and outputs are sampled at the falling edge, where they
  // hold the values of the edge before. Even core edges are AXI4-Lite edges.
  localparam real DRIVE_NS = 1.0;

  // SCORING BOUNDARIES
  // In the idle block a detection's first eigenvalue is taken FIRST_EIGENVALUE_LEAD core edges
  // before the edge H after which its header is on the result port, and its count is recorded at
  // R = H - RECORD_LEAD. +first_eigenvalue_lead=N replaces the first for one level.
  localparam int FIRST_EIGENVALUE_LEAD = 140;
  localparam int RECORD_LEAD = 2;

  // VECTORS
  localparam int BEATS = 24;
  localparam int DETECTION_WORDS = 32;
  localparam int RESULT_WORDS = 64;
  localparam int EXPECTED_RESULTS = 3;
  localparam int DEFAULTS = 0;
  localparam int OWN = 1;
  localparam int OWN_LIMITED = 2;
  localparam int NEITHER = 3;
  localparam logic [2:0] LIMIT = 3'd5;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_ACTIVE_CONFIG = 12'h020;
  localparam logic [11:0] ADDRESS_MAX_SOURCES = 12'h024;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h040;
  localparam logic [31:0] IRQ_COMMIT = 32'h8;

  // SWEEP
  // The acting edge A relative to H: every second edge from H - 150 to H + 4, and every edge
  // around the first-eigenvalue boundary and around R.
  localparam int SWEEP_FIRST = -150;
  localparam int SWEEP_LAST = 4;
  localparam int DENSE_FIRST [2] = '{-146, -5};
  localparam int DENSE_LAST [2] = '{-130, 1};
  localparam longint WATCHDOG_EDGES = 2000000;
  localparam int RESULT_WAIT_EDGES = 8000;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_clk_en = 1'b0;
  logic         axi_rst_n = 1'b1;
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [127:0] snap_data = '0;
  logic         snap_last = 1'b0;
  logic [15:0]  snap_tag = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         res_last;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         frame_sync = 1'b0;
  logic         irq;
  logic [7:0]   scan_out;

  mos dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk_en    (axi_clk_en),
    .axi_rst_n     (axi_rst_n),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_data     (snap_data),
    .snap_last     (snap_last),
    .snap_tag      (snap_tag),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .frame_sync    (frame_sync),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  real          period_ns = 13.333;
  string        cases_dir = "build/reset_sweep/cases";
  int           lead = FIRST_EIGENVALUE_LEAD;
  longint       edge_number = 0;
  int           failures = 0;
  int           points = 0;
  int           calibrations = 0;
  logic [127:0] detection [DETECTION_WORDS];
  logic [63:0]  expected [EXPECTED_RESULTS * RESULT_WORDS];
  string        result_names [NEITHER + 1] = '{"defaults, limit 7", "own set, limit 7",
                                               "own set, limit 5", "neither set"};

  task automatic stop(input string reason);
    $display("[%0d] error: %s", edge_number, reason);
    $display("SWEEP FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (edge_number > WATCHDOG_EDGES) begin
      stop("watchdog");
    end
  end

  // axi_clk_en is high in the core cycle that ends at each even edge.
  always @(posedge clk) begin
    #(DRIVE_NS);
    axi_clk_en = edge_number[0];
  end

  // SAMPLES
  logic        seen_snap_ready;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  // Result beats, the header's edge and irq around the acting edge.
  bit          collecting = 1'b0;
  int          beat_count;
  int          last_index;
  int          last_count;
  longint      header_edge;
  logic [63:0] got [RESULT_WORDS];
  longint      act_edge = -1;
  logic        irq_before;
  logic        irq_after;
  int          stray_beats = 0;

  always @(negedge clk) begin
    seen_snap_ready = snap_ready;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;

    if (res_valid === 1'b1) begin
      if (!collecting) begin
        stray_beats++;
      end else begin
        if (beat_count == 0) begin
          header_edge = edge_number;
        end
        if (beat_count < RESULT_WORDS) begin
          got[beat_count] = res_data;
        end
        if (res_last === 1'b1) begin
          last_count++;
          last_index = beat_count;
        end
        beat_count++;
      end
    end else if (res_valid !== 1'b0 && collecting) begin
      stop($sformatf("res_valid is %b", res_valid));
    end

    if (edge_number == act_edge - 1) begin
      irq_before = irq;
    end
    if (edge_number == act_edge) begin
      irq_after = irq;
    end
  end

  // DRIVERS
  task automatic after_edge();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic after_axi_edge();
    do begin
      after_edge();
    end while (edge_number[0]);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    after_axi_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    forever begin
      after_axi_edge();
      if (s_axi_awvalid && seen_awready) begin
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && seen_wready) begin
        s_axi_wvalid = 1'b0;
      end
      if (seen_bvalid) begin
        s_axi_bready = 1'b0;
        if (seen_bresp != 2'b00) begin
          stop($sformatf("write of %03h answered %b", address, seen_bresp));
        end
        break;
      end
      if (++waited > 16) begin
        stop($sformatf("no response to a write of %03h", address));
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    after_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      after_axi_edge();
      if (s_axi_arvalid && seen_arready) begin
        s_axi_arvalid = 1'b0;
      end
      if (seen_rvalid) begin
        s_axi_rready = 1'b0;
        data = seen_rdata;
        if (seen_rresp != 2'b00) begin
          stop($sformatf("read of %03h answered %b", address, seen_rresp));
        end
        break;
      end
      if (++waited > 16) begin
        stop($sformatf("no response to a read of %03h", address));
      end
    end
  endtask

  // Both resets at their minimum lengths or more, released together at an AXI4-Lite edge.
  task automatic reset_both();
    after_axi_edge();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) after_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (6) after_edge();
  endtask

  // The detection's own set through the shadow, a commit and a frame event, then the limit.
  task automatic configure();
    logic [31:0] value;
    int reads = 0;
    axi_write(ADDRESS_IRQ_ENABLE, IRQ_COMMIT);
    axi_write(ADDRESS_CONFIG, {19'd0, detection[0][28:24], 7'd0, detection[0][16]});
    for (int k = 0; k < 8; k++) begin
      axi_write(ADDRESS_OFFSET + 12'(4 * k), detection[25 + k / 4][32 * (k % 4) +: 32]);
    end
    axi_write(ADDRESS_COMMIT, 32'd1);
    after_edge();
    frame_sync = 1'b1;
    after_edge();
    frame_sync = 1'b0;
    do begin
      axi_read(ADDRESS_COMMIT, value);
      if (++reads > 8) begin
        stop("commit still pending after the frame event");
      end
    end while (value[0]);
    axi_read(ADDRESS_ACTIVE_CONFIG, value);
    if (value[12:0] != {detection[0][28:24], 7'd0, detection[0][16]}) begin
      stop($sformatf("ACTIVE_CONFIG reads %08h after the commit", value));
    end
    axi_write(ADDRESS_MAX_SOURCES, {29'd0, LIMIT});
  endtask

  // The first beat is offered after an edge of the given parity. The snapshot buffer may hold
  // a beat back, so the calibration records where the last beat is taken.
  task automatic send_detection(input int parity, output longint start_edge, output longint last_edge);
    int beat = 0;
    do begin
      after_edge();
    end while (edge_number % 2 != parity);
    start_edge = edge_number;
    while (beat < BEATS) begin
      snap_valid = 1'b1;
      snap_data = detection[1 + beat];
      snap_last = beat == BEATS - 1;
      snap_tag = detection[0][15:0];
      after_edge();
      if (seen_snap_ready) begin
        last_edge = edge_number;
        beat++;
      end
      if (edge_number > start_edge + 1000) begin
        stop("the detection's beats were not taken");
      end
    end
    snap_valid = 1'b0;
    snap_last = 1'b0;
  endtask

  // POINTS
  longint beat_span [2] = '{-1, -1};      // from the edge before the first beat is offered to the last beat
  longint latency [2] = '{-1, -1};        // from the last beat to the header
  int     outcome [int];

  function automatic string edge_name(input int offset);
    return offset < 0 ? $sformatf("H-%0d", -offset) : $sformatf("H+%0d", offset);
  endfunction

  function automatic int expected_result(input int offset);
    if (offset >= -RECORD_LEAD) begin
      return OWN_LIMITED;
    end
    if (offset >= -lead) begin
      return OWN;
    end
    return DEFAULTS;
  endfunction

  function automatic int classify();
    for (int result = 0; result < EXPECTED_RESULTS; result++) begin
      int length = 5 + 4 * expected[result * RESULT_WORDS][19:16];
      bit same = beat_count == length;
      for (int beat = 0; beat < length && same; beat++) begin
        same = got[beat] === expected[result * RESULT_WORDS + beat];
      end
      if (same) begin
        return result;
      end
    end
    return NEITHER;
  endfunction

  // A point with a reset takes the send parity that puts H + offset on an AXI4-Lite edge.
  task automatic run_point(input bit with_reset, input int offset, input int calibration_parity);
    int parity = calibration_parity;
    longint start_edge;
    longint last_edge;
    longint planned_header = -1;
    int result;
    int want;
    string problem = "";

    if (with_reset) begin
      parity = -1;
      for (int candidate = 0; candidate < 2; candidate++) begin
        if ((candidate + beat_span[candidate] + latency[candidate] + offset) % 2 == 0) begin
          parity = candidate;
        end
      end
      if (parity < 0) begin
        stop($sformatf("no send parity puts %s on an AXI4-Lite edge", edge_name(offset)));
      end
    end

    reset_both();
    configure();
    beat_count = 0;
    last_count = 0;
    last_index = -1;
    header_edge = -1;
    collecting = 1'b1;
    send_detection(parity, start_edge, last_edge);

    if (with_reset) begin
      planned_header = last_edge + latency[parity];
      act_edge = planned_header + offset;
      if (last_edge - start_edge != beat_span[parity] || act_edge % 2 != 0) begin
        stop($sformatf("last beat at edge %0d, %0d after the start, not %0d as in the calibration",
                       last_edge, last_edge - start_edge, beat_span[parity]));
      end
      while (edge_number < act_edge - 4) begin
        after_edge();
      end
      axi_rst_n = 1'b0;
      repeat (8) after_edge();
      axi_rst_n = 1'b1;
    end

    while (last_count == 0 && edge_number < last_edge + RESULT_WAIT_EDGES) begin
      after_edge();
    end
    repeat (16) after_edge();
    collecting = 1'b0;

    // CHECKS OF THE POINT
    result = classify();
    if (header_edge < 0) begin
      problem = "no header";
    end else if (last_count != 1 || last_index != beat_count - 1) begin
      problem = $sformatf("%0d beats with res_last on beat %0d of %0d", beat_count, last_index + 1, last_count);
    end else if (beat_count != 5 + 4 * got[0][19:16]) begin
      problem = $sformatf("%0d beats for a count of %0d", beat_count, got[0][19:16]);
    end

    if (!with_reset) begin
      if (header_edge < 0) begin
        stop("no header in the calibration");
      end
      beat_span[parity] = last_edge - start_edge;
      latency[parity] = header_edge - last_edge;
      want = OWN_LIMITED;
      $display("sweep calibration: first beat offered after an edge of parity %0d, last beat %0d edges later, header %0d edges after that: %s",
               parity, beat_span[parity], latency[parity], result_names[result]);
    end else begin
      want = expected_result(offset);
      if (problem == "" && header_edge != planned_header) begin
        problem = $sformatf("header at edge %0d, planned %0d", header_edge, planned_header);
      end
      if (problem == "" && !(irq_before === 1'b1 && irq_after === 1'b0)) begin
        problem = $sformatf("irq %b after edge A - 1 and %b after A, so the reset did not act at A", irq_before, irq_after);
      end
      outcome[offset] = result;
      $display("sweep point %s: reset acts at edge %0d, header at %0d, header %016h, %0d beats: %s",
               edge_name(offset), act_edge, header_edge, got[0], beat_count, result_names[result]);
    end
    act_edge = -1;

    if (with_reset) begin
      points++;
    end else begin
      calibrations++;
    end
    if (problem == "" && result != want) begin
      problem = $sformatf("got %s, expected %s", result_names[result], result_names[want]);
      for (int beat = 0; beat < beat_count && beat < RESULT_WORDS; beat++) begin
        if (got[beat] !== expected[want * RESULT_WORDS + beat]) begin
          problem = {problem, $sformatf(", first difference at beat %0d: %016h, expected %016h", beat, got[beat],
                                        expected[want * RESULT_WORDS + beat])};
          break;
        end
      end
    end
    if (problem != "") begin
      failures++;
      $display("sweep error at %s: %s", with_reset ? edge_name(offset) : "calibration", problem);
    end
  endtask

  // The first-eigenvalue boundary as the results show it: defaults up to one edge, the own set
  // from the next.
  task automatic report_boundary();
    int last_default = -1000;
    int first_own = 1000;
    bit ordered = 1'b1;
    foreach (outcome[offset]) begin
      if (outcome[offset] == DEFAULTS && offset > last_default) begin
        last_default = offset;
      end
      if ((outcome[offset] == OWN || outcome[offset] == OWN_LIMITED) && offset < first_own) begin
        first_own = offset;
      end
    end
    foreach (outcome[offset]) begin
      if (outcome[offset] == NEITHER || (outcome[offset] == DEFAULTS && offset > first_own)
          || (outcome[offset] != DEFAULTS && offset < last_default)) begin
        ordered = 1'b0;
      end
    end
    if (ordered && last_default + 1 == first_own) begin
      $display("FIGURE first_eigenvalue_lead %0d", -first_own);
    end else begin
      $display("first_eigenvalue_lead not found: defaults up to %s, own set from %s, %s",
               edge_name(last_default), edge_name(first_own), ordered ? "ordered" : "not ordered");
    end
  endtask

  // MAIN
  initial begin
    int offsets [$];
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("first_eigenvalue_lead=%d", lead));
    $readmemh({cases_dir, "/sweep_detection.hex"}, detection);
    $readmemh({cases_dir, "/sweep_results.hex"}, expected);
    if ($isunknown(detection[DETECTION_WORDS - 1]) || $isunknown(expected[EXPECTED_RESULTS * RESULT_WORDS - 1])) begin
      stop($sformatf("no complete vectors in %s", cases_dir));
    end

    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += 2) begin
      offsets.push_back(offset);
    end
    for (int range = 0; range < 2; range++) begin
      for (int offset = DENSE_FIRST[range]; offset <= DENSE_LAST[range]; offset++) begin
        if (!(offset inside {offsets})) begin
          offsets.push_back(offset);
        end
      end
    end
    offsets.sort();
    if (-lead - 1 < DENSE_FIRST[0] || -lead > DENSE_LAST[0]) begin
      stop($sformatf("the boundary at H-%0d is outside the sweep by single edges", lead));
    end
    $display("sweep: %0d points from %s to %s, period %.3f ns, first eigenvalue at H-%0d, record at H-%0d",
             offsets.size(), edge_name(offsets[0]), edge_name(offsets[$]), period_ns, lead, RECORD_LEAD);

    run_point(1'b0, 0, 0);
    run_point(1'b0, 0, 1);
    foreach (offsets[index]) begin
      run_point(1'b1, offsets[index], 0);
    end

    report_boundary();
    if (stray_beats != 0) begin
      failures++;
      $display("sweep error: %0d result beats outside a point", stray_beats);
    end
    if (failures == 0) begin
      $display("SWEEP PASS %0d points after %0d calibration runs, %0d core edges", points, calibrations, edge_number);
    end else begin
      $display("SWEEP FAIL %0d failures in %0d points and %0d calibration runs", failures, points, calibrations);
      $error("sweep failed");
    end
    $finish;
  end

endmodule
