// Unit testbench of the register block behind the real clock gate and reset synchronisers.
`timescale 1ns/1ps

module mos_regs_tb;

  localparam realtime PERIOD = 13.333;
  localparam realtime HALF = PERIOD / 2.0;
  localparam realtime PORT_DELAY = 6.7;
  localparam realtime AXI_INPUT_DELAY = 14.7;
  localparam realtime SAMPLE_LEAD = 0.3;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_ROT_MAX = 12'h018;
  localparam logic [11:0] ADDRESS_COUNTS = 12'h01C;
  localparam logic [11:0] ADDRESS_ACTIVE_CONFIG = 12'h020;
  localparam logic [11:0] ADDRESS_MAX_SOURCES = 12'h024;
  localparam logic [11:0] ADDRESS_OFFSET = 12'h040;
  localparam logic [11:0] ADDRESS_ACTIVE_OFFSET = 12'h060;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // DUT SIGNALS
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              axi_rst_n = 1'b0;
  logic              axi_clk_en = 1'b0;
  logic              test_mode = 1'b0;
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
  logic [11:0]       s_axi_araddr = '0;
  logic              s_axi_arvalid = 1'b0;
  logic              s_axi_arready;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              s_axi_rvalid;
  logic              s_axi_rready = 1'b0;
  logic              frame_sync = 1'b0;
  logic              solver_busy = 1'b0;
  logic [3:0]        slots_in_use = 4'd0;
  logic              ingest_discarding = 1'b0;
  logic [1:0]        set_in_use = 2'b00;
  logic [2:0]        core_events = 3'b000;   // clamp, framing, result
  logic [7:0]        rotation_max = 8'd0;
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
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_sync_n (axi_rst_sync_n)
  );

  mos_regs dut (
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
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .frame_sync         (frame_sync),
    .core_in_reset      (~core_rst_n),
    .solver_busy        (solver_busy),
    .slots_in_use       (slots_in_use),
    .ingest_discarding  (ingest_discarding),
    .set_in_use         (set_in_use),
    .event_result       (core_events[0]),
    .event_framing      (core_events[1]),
    .event_clamp        (core_events[2]),
    .rotation_max       (rotation_max),
    .rotation_max_clear (rotation_max_clear),
    .set_current        (set_current),
    .set_criterion      (set_criterion),
    .set_floor_shift    (set_floor_shift),
    .set_offsets        (set_offsets),
    .irq                (irq)
  );

  // CHECKING
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s read 0x%08x, expected 0x%08x", what, seen, expected));
  endtask

  // CLOCK AND REGISTER-PORT PHASE
  always #(HALF) clk = ~clk;

  int  cycle = 0;
  bit  hold_axi = 1'b0;
  int  axi_edges_seen = 0;
  int  axi_edges_in_hold = 0;

  // The register-port clock is clk / 2 with its edges at even core edges;
  // axi_clk_en arrives 6.7 ns into the cycle that ends at such an edge.
  always @(posedge clk) begin
    cycle++;
    #(PORT_DELAY);
    axi_clk_en = !hold_axi && (cycle % 2 == 1);
  end

  always @(posedge axi_clk) begin
    axi_edges_seen++;
    if (hold_axi && !axi_clk_en) begin
      axi_edges_in_hold++;
    end
  end

  // MASTER
  // Intended values are applied 14.7 ns after each edge; before that the port
  // inputs carry random values, so a gate that opened a core cycle late would
  // sample rubbish.
  logic [11:0] m_awaddr = '0;
  logic        m_awvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0]  m_wstrb = '0;
  logic        m_wvalid = 1'b0;
  logic        m_bready = 1'b0;
  logic [11:0] m_araddr = '0;
  logic        m_arvalid = 1'b0;
  logic        m_rready = 1'b0;
  realtime     last_axi_edge = 0.0;
  bit          scramble = 1'b1;

  always @(posedge clk) begin
    if (axi_clk_en) begin
      last_axi_edge = $realtime;
      #0.5;
      if (scramble) begin
        s_axi_awaddr = 12'($urandom);
        s_axi_awvalid = 1'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_wvalid = 1'($urandom);
        s_axi_bready = 1'($urandom);
        s_axi_araddr = 12'($urandom);
        s_axi_arvalid = 1'($urandom);
        s_axi_rready = 1'($urandom);
      end
      #(AXI_INPUT_DELAY - 0.5);
      s_axi_awaddr = m_awaddr;
      s_axi_awvalid = m_awvalid;
      s_axi_wdata = m_wdata;
      s_axi_wstrb = m_wstrb;
      s_axi_wvalid = m_wvalid;
      s_axi_bready = m_bready;
      s_axi_araddr = m_araddr;
      s_axi_arvalid = m_arvalid;
      s_axi_rready = m_rready;
    end
  end

  // Handshakes are judged just before each register-port edge.
  event        axi_tick;
  bit          hs_aw;
  bit          hs_w;
  bit          hs_b;
  bit          hs_ar;
  bit          hs_r;
  bit          seen_rvalid;
  logic [1:0]  seen_bresp;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  bit          event_on_read = 1'b0;
  int          event_on_read_done = 0;

  always @(negedge clk) begin
    #(HALF - SAMPLE_LEAD);
    if (axi_clk_en) begin
      hs_aw = s_axi_awvalid && s_axi_awready;
      hs_w = s_axi_wvalid && s_axi_wready;
      hs_b = s_axi_bvalid && s_axi_bready;
      hs_ar = s_axi_arvalid && s_axi_arready;
      hs_r = s_axi_rvalid && s_axi_rready;
      seen_rvalid = s_axi_rvalid;
      seen_bresp = s_axi_bresp;
      seen_rresp = s_axi_rresp;
      seen_rdata = s_axi_rdata;
      if (event_on_read && hs_ar) begin
        core_events[0] = 1'b1;
        event_on_read = 1'b0;
        event_on_read_done++;
      end
      -> axi_tick;
    end
  end

  bit abort_traffic = 1'b0;
  int traffic_running = 0;
  int writes_issued = 0;
  int writes_answered = 0;
  int reads_issued = 0;
  int reads_answered = 0;
  bit random_ready = 1'b0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    writes_issued++;
    m_awaddr = address;
    m_wdata = data;
    m_wstrb = strobe;
    m_awvalid = (order != ORDER_DATA_FIRST);
    m_wvalid = (order != ORDER_ADDRESS_FIRST);
    m_bready = random_ready ? 1'($urandom) : 1'b1;
    traffic_running++;
    while (!response_done && !abort_traffic) begin
      @(axi_tick);
      if (hs_aw) begin
        address_done = 1'b1;
        m_awvalid = 1'b0;
        if (!data_done && !hs_w) begin
          m_wvalid = 1'b1;
        end
      end
      if (hs_w) begin
        data_done = 1'b1;
        m_wvalid = 1'b0;
        if (!address_done) begin
          m_awvalid = 1'b1;
        end
      end
      if (hs_b) begin
        check(address_done && data_done, "write response before address and data");
        response_done = 1'b1;
        response = seen_bresp;
        writes_answered++;
        m_bready = 1'b0;
      end else begin
        m_bready = random_ready ? 1'($urandom) : 1'b1;
      end
    end
    traffic_running--;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit response_done = 1'b0;
    bit address_done = 1'b0;
    bit first_after_address = 1'b0;
    reads_issued++;
    m_araddr = address;
    m_arvalid = 1'b1;
    m_rready = random_ready ? 1'($urandom) : 1'b1;
    traffic_running++;
    while (!response_done && !abort_traffic) begin
      @(axi_tick);
      if (first_after_address) begin
        check(seen_rvalid, "read data not in the cycle after the address");
        first_after_address = 1'b0;
      end
      if (hs_ar) begin
        check(!address_done, "second read address take");
        address_done = 1'b1;
        first_after_address = 1'b1;
        m_arvalid = 1'b0;
      end
      if (hs_r) begin
        response_done = 1'b1;
        data = seen_rdata;
        response = seen_rresp;
        reads_answered++;
        m_rready = 1'b0;
      end else begin
        m_rready = random_ready ? 1'($urandom) : 1'b1;
      end
    end
    traffic_running--;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input int order);
    logic [1:0] response;
    axi_write(address, data, strobe, order, response);
    check(response == OKAY, $sformatf("write to 0x%03x answered %0d", address, response));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read of 0x%03x answered %0d", address, response));
    check_value(data, expected, $sformatf("register 0x%03x", address));
  endtask

  task automatic wait_axi_cycles(input int count);
    repeat (count) @(axi_tick);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // OUTPUT TIMING
  bit monitor_on = 1'b0;

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready
           or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (monitor_on) begin
      check($realtime == last_axi_edge, "register port output changed away from a register-port edge");
    end
  end

  // CORE-SIDE STROBES
  int clear_pulses = 0;
  int clear_cycles = 0;
  int commit_strobes = 0;
  int irq_clear_strobes = 0;

  always @(posedge clk) begin
    if (rotation_max_clear) begin
      clear_cycles++;
      rotation_max = 8'd0;
    end
    if (dut.commit_request) begin
      commit_strobes++;
    end
    if (dut.irq_clear != 4'b0000) begin
      irq_clear_strobes++;
    end
  end

  logic rotation_max_clear_last = 1'b0;
  always @(posedge clk) begin
    if (rotation_max_clear && !rotation_max_clear_last) begin
      clear_pulses++;
    end
    rotation_max_clear_last = rotation_max_clear;
  end

  // EVENTS
  int results_expected = 0;
  int dropped_expected = 0;

  always @(posedge clk) begin
    results_expected += int'(core_events[0]);
    dropped_expected += int'(core_events[1]);
  end

  task automatic pulse_events(input logic [2:0] which);
    @(posedge clk);
    #1;
    core_events = which;
    @(posedge clk);
    #1;
    core_events = 3'b000;
  endtask

  // A frame event falls in the core cycle after frame_sync is first sampled high.
  task automatic frame_pulse();
    @(posedge clk);
    #(PORT_DELAY);
    frame_sync = 1'b1;
    @(posedge clk);
    #(PORT_DELAY);
    frame_sync = 1'b0;
    wait_core_cycles(2);
  endtask

  // Alignment of frame events and core events with the core strobe of the
  // write in flight. The strobe cycle ends at the edge that closes the write;
  // the early case puts the frame event one core cycle before it.
  bit align_frame = 1'b0;
  bit align_early = 1'b0;
  bit align_events = 1'b0;
  int aligned_frames = 0;
  int aligned_events = 0;

  always @(posedge clk) begin
    #(PORT_DELAY + 0.1);
    if (axi_clk_en) begin
      if (align_early && dut.data_full && !dut.address_full && s_axi_awvalid && s_axi_awready) begin
        frame_sync = 1'b1;
        align_early = 1'b0;
        aligned_frames++;
        @(posedge clk);
        #(PORT_DELAY);
        frame_sync = 1'b0;
      end
    end else if (dut.write_fire) begin
      if (align_frame) begin
        frame_sync = 1'b1;
        align_frame = 1'b0;
        aligned_frames++;
        @(posedge clk);
        #(PORT_DELAY);
        frame_sync = 1'b0;
      end
      if (align_events) begin
        align_events = 1'b0;
        aligned_events++;
        @(posedge clk);
        #1;
        core_events = 3'b111;
        @(posedge clk);
        #1;
        core_events = 3'b000;
      end
    end
  end

  // What actually met in one core cycle
  int commit_write_at_frame = 0;
  int frame_before_strobe = 0;
  int clear_at_set = 0;

  always @(posedge clk) begin
    if (dut.frame_event && dut.core_write) begin
      commit_write_at_frame++;
    end
    if (dut.frame_event && dut.write_fire && !axi_clk_en) begin
      frame_before_strobe++;
    end
    if (dut.irq_clear != 4'b0000 && core_events != 3'b000) begin
      clear_at_set++;
    end
  end

  // RESET
  task automatic reset_register_port(input int axi_cycles);
    @(posedge clk);
    #(PORT_DELAY);
    axi_rst_n = 1'b0;
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_arvalid = 1'b0;
    m_bready = 1'b0;
    m_rready = 1'b0;
    repeat (2 * axi_cycles) @(posedge clk);
    #(PORT_DELAY);
    axi_rst_n = 1'b1;
  endtask

  // TESTS
  logic [31:0] shadow_model [8];
  logic [4:0]  shadow_shift_model;
  logic        shadow_criterion_model;
  logic [31:0] active_model [2][8];
  logic [4:0]  shift_model [2];
  logic        criterion_model [2];
  logic [2:0]  max_sources_model;

  task automatic check_set_ports();
    for (int s = 0; s < 2; s++) begin
      check(set_criterion[s] == criterion_model[s], $sformatf("set %0d criterion", s));
      check(set_floor_shift[5*s +: 5] == shift_model[s], $sformatf("set %0d floor shift", s));
      for (int k = 0; k < 8; k++) begin
        check(set_offsets[256*s + 32*k +: 32] == active_model[s][k],
              $sformatf("set %0d offset %0d is 0x%08x, expected 0x%08x", s, k,
                        set_offsets[256*s + 32*k +: 32], active_model[s][k]));
      end
    end
  endtask

  task automatic model_reset();
    for (int k = 0; k < 8; k++) begin
      shadow_model[k] = 32'd0;
      active_model[0][k] = 32'd0;
      active_model[1][k] = 32'd0;
    end
    shadow_shift_model = 5'd16;
    shadow_criterion_model = 1'b0;
    results_expected = 0;
    dropped_expected = 0;
    shift_model[0] = 5'd16;
    shift_model[1] = 5'd16;
    criterion_model[0] = 1'b0;
    criterion_model[1] = 1'b0;
    max_sources_model = 3'd7;
  endtask

  task automatic test_reset_values();
    read_expect(ADDRESS_ID, 32'h4D4F5302);
    read_expect(ADDRESS_CONFIG, 32'h00001000);
    read_expect(ADDRESS_COMMIT, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0);
    read_expect(ADDRESS_ROT_MAX, {24'd0, rotation_max});
    read_expect(ADDRESS_COUNTS, 32'h0);
    read_expect(ADDRESS_ACTIVE_CONFIG, 32'h00001000);
    read_expect(ADDRESS_MAX_SOURCES, 32'h7);
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDRESS_OFFSET + 12'(4 * k), 32'h0);
      read_expect(ADDRESS_ACTIVE_OFFSET + 12'(4 * k), 32'h0);
    end
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                       s_axi_rresp, s_axi_rdata, rotation_max_clear, set_current, set_criterion,
                       set_floor_shift, set_offsets, irq}), "output unknown after reset");
    check(set_current == 1'b0, "set_current after reset");
    check(irq == 1'b0, "irq after reset");
    check_set_ports();
  endtask

  task automatic test_status_fields();
    solver_busy = 1'b1;
    slots_in_use = 4'd11;
    ingest_discarding = 1'b1;
    read_expect(ADDRESS_STATUS, 32'h00010B02);
    solver_busy = 1'b0;
    slots_in_use = 4'd5;
    ingest_discarding = 1'b0;
    read_expect(ADDRESS_STATUS, 32'h00000500);
    slots_in_use = 4'd0;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_core_cycles(3);
    read_expect(ADDRESS_STATUS, 32'h00000001);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_core_cycles(3);
    read_expect(ADDRESS_STATUS, 32'h00000000);
  endtask

  // Writes in the three orders, back to back, then read back back to back.
  task automatic test_orders();
    logic [31:0] value;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 8; k++) begin
        value = $urandom;
        write_okay(ADDRESS_OFFSET + 12'(4 * k), value, 4'hF, (round + k) % 3);
        shadow_model[k] = value;
      end
      for (int k = 0; k < 8; k++) begin
        read_expect(ADDRESS_OFFSET + 12'(4 * k), shadow_model[k]);
      end
    end
  endtask

  task automatic test_strobes();
    logic [31:0] value;
    logic [3:0]  strobe;
    for (int round = 0; round < 40; round++) begin
      int k = $urandom_range(7);
      value = $urandom;
      strobe = 4'($urandom);
      write_okay(ADDRESS_OFFSET + 12'(4 * k), value, strobe, $urandom_range(2));
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          shadow_model[k][8*b +: 8] = value[8*b +: 8];
        end
      end
      read_expect(ADDRESS_OFFSET + 12'(4 * k), shadow_model[k]);
    end
    write_okay(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b0010, ORDER_TOGETHER);
    read_expect(ADDRESS_CONFIG, 32'h00001F00);
    write_okay(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'b0001, ORDER_TOGETHER);
    read_expect(ADDRESS_CONFIG, 32'h00001F01);
    write_okay(ADDRESS_CONFIG, 32'h0000_0000, 4'b1100, ORDER_TOGETHER);
    read_expect(ADDRESS_CONFIG, 32'h00001F01);
    write_okay(ADDRESS_CONFIG, 32'h0000_0000, 4'b0011, ORDER_TOGETHER);
    read_expect(ADDRESS_CONFIG, 32'h00000000);
    write_okay(ADDRESS_CONFIG, 32'h0000_1000, 4'b1111, ORDER_TOGETHER);
    write_okay(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h0);
    write_okay(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_ENABLE, 32'hF);
    write_okay(ADDRESS_IRQ_ENABLE, 32'h0, 4'b0001, ORDER_TOGETHER);
    // bits 1:0 of the address are ignored
    write_okay(ADDRESS_OFFSET + 12'd3, 32'h1234_5678, 4'hF, ORDER_TOGETHER);
    shadow_model[0] = 32'h1234_5678;
    read_expect(ADDRESS_OFFSET + 12'd2, 32'h1234_5678);
  endtask

  // MAX_SOURCES: field [2:0], only WSTRB[0] applies, kept by the core reset.
  task automatic test_max_sources();
    logic [3:0] strobe;
    read_expect(ADDRESS_MAX_SOURCES, 32'h7);
    for (int value = 0; value < 8; value++) begin
      write_okay(ADDRESS_MAX_SOURCES, 32'(value), 4'hF, value % 3);
      max_sources_model = 3'(value);
      read_expect(ADDRESS_MAX_SOURCES, 32'(max_sources_model));
    end
    // bits 31:3 read 0 and ignore writes
    write_okay(ADDRESS_MAX_SOURCES, 32'hFFFF_FFF8, 4'hF, ORDER_TOGETHER);
    max_sources_model = 3'd0;
    read_expect(ADDRESS_MAX_SOURCES, 32'h0);
    write_okay(ADDRESS_MAX_SOURCES, 32'hA5A5_A5A5, 4'hF, ORDER_DATA_FIRST);
    max_sources_model = 3'd5;
    read_expect(ADDRESS_MAX_SOURCES, 32'h5);
    // a write with WSTRB[0] low leaves it unchanged
    for (int s = 0; s < 16; s++) begin
      strobe = 4'(s);
      write_okay(ADDRESS_MAX_SOURCES, {29'h1FFF_FFFF, ~max_sources_model}, strobe, s % 3);
      if (strobe[0]) begin
        max_sources_model = ~max_sources_model;
      end
      read_expect(ADDRESS_MAX_SOURCES, 32'(max_sources_model));
    end
    // bits 1:0 of the address are ignored
    write_okay(ADDRESS_MAX_SOURCES + 12'd3, 32'h0000_0002, 4'h1, ORDER_TOGETHER);
    max_sources_model = 3'd2;
    read_expect(ADDRESS_MAX_SOURCES + 12'd1, 32'h2);
    // the core reset alone keeps it
    write_okay(ADDRESS_MAX_SOURCES, 32'h0000_0003, 4'h1, ORDER_TOGETHER);
    max_sources_model = 3'd3;
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    wait_core_cycles(8);
    read_expect(ADDRESS_STATUS, 32'h00000001);
    read_expect(ADDRESS_MAX_SOURCES, 32'h3);
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_core_cycles(3);
    read_expect(ADDRESS_STATUS, 32'h00000000);
    read_expect(ADDRESS_MAX_SOURCES, 32'h3);
    read_expect(ADDRESS_CONFIG, 32'h00001000);
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDRESS_OFFSET + 12'(4 * k), shadow_model[k]);
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] unmapped [13] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h080,
                                   12'h0FC, 12'h100, 12'h440, 12'h460, 12'h800, 12'hFFC};
    logic [1:0]  response;
    logic [31:0] data;
    for (int i = 0; i < 13; i++) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, response);
      check(response == SLVERR, $sformatf("write to unmapped 0x%03x answered %0d", unmapped[i], response));
      axi_read(unmapped[i], data, response);
      check(response == SLVERR, $sformatf("read of unmapped 0x%03x answered %0d", unmapped[i], response));
      check_value(data, 32'h0, "unmapped read");
    end
    // Read-only registers take writes without effect.
    write_okay(ADDRESS_ID, 32'h0, 4'hF, ORDER_TOGETHER);
    write_okay(ADDRESS_COUNTS, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    write_okay(ADDRESS_ACTIVE_CONFIG, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    write_okay(ADDRESS_ACTIVE_OFFSET + 12'h4, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    write_okay(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    read_expect(ADDRESS_ID, 32'h4D4F5302);
    read_expect(ADDRESS_COUNTS, 32'h0);
    read_expect(ADDRESS_ACTIVE_CONFIG, 32'h00001000);
    read_expect(ADDRESS_CONFIG, 32'h00001000);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0);
    read_expect(ADDRESS_COMMIT, 32'h0);
    read_expect(ADDRESS_MAX_SOURCES, 32'(max_sources_model));
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDRESS_OFFSET + 12'(4 * k), shadow_model[k]);
      read_expect(ADDRESS_ACTIVE_OFFSET + 12'(4 * k), 32'h0);
    end
    check(commit_strobes == 0 && irq_clear_strobes == 0 && clear_cycles == 0, "strobe from an unmapped or read-only write");
  endtask

  // A read and a write of one register in the same cycle.
  task automatic test_read_write_together();
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    fork
      axi_write(ADDRESS_OFFSET + 12'h8, 32'hCAFE_0002, 4'hF, ORDER_TOGETHER, write_response);
      axi_read(ADDRESS_OFFSET + 12'h8, data, response);
    join
    check_value(data, shadow_model[2], "read beside a write");
    shadow_model[2] = 32'hCAFE_0002;
    read_expect(ADDRESS_OFFSET + 12'h8, shadow_model[2]);
    // with the write ahead by one cycle the read sees the new value
    fork
      axi_write(ADDRESS_OFFSET + 12'h8, 32'hCAFE_0003, 4'hF, ORDER_TOGETHER, write_response);
      begin
        @(axi_tick);
        @(axi_tick);
        axi_read(ADDRESS_OFFSET + 12'h8, data, response);
      end
    join
    check_value(data, 32'hCAFE_0003, "read one cycle behind a write");
    shadow_model[2] = 32'hCAFE_0003;
  endtask

  // called after a commit has been applied
  task automatic commit_model();
    for (int k = 0; k < 8; k++) begin
      active_model[set_current][k] = shadow_model[k];
    end
    shift_model[set_current] = shadow_shift_model;
    criterion_model[set_current] = shadow_criterion_model;
  endtask

  task automatic read_active(input int set_index);
    read_expect(ADDRESS_ACTIVE_CONFIG, {15'd0, 1'(set_index), 3'd0, shift_model[set_index], 7'd0,
                                        criterion_model[set_index]});
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDRESS_ACTIVE_OFFSET + 12'(4 * k), active_model[set_index][k]);
    end
  endtask

  task automatic test_commit();
    logic [31:0] value;
    int          frames_before;
    // plain commit, with the settings changed
    for (int k = 0; k < 8; k++) begin
      value = $urandom;
      write_okay(ADDRESS_OFFSET + 12'(4 * k), value, 4'hF, ORDER_TOGETHER);
      shadow_model[k] = value;
    end
    write_okay(ADDRESS_CONFIG, 32'h0000_1401, 4'hF, ORDER_ADDRESS_FIRST);
    shadow_shift_model = 5'd20;
    shadow_criterion_model = 1'b1;
    @(posedge clk);
    #(PORT_DELAY);
    frame_sync = 1'b1;
    write_okay(ADDRESS_COMMIT, 32'h1, 4'hF, ORDER_DATA_FIRST);
    read_expect(ADDRESS_COMMIT, 32'h1);
    read_expect(ADDRESS_STATUS, 32'h4);
    check(set_current == 1'b0, "commit applied while frame_sync stayed high");
    frame_sync = 1'b0;
    wait_core_cycles(3);
    check(set_current == 1'b0, "commit applied at the fall of frame_sync");
    frame_pulse();
    commit_model();
    check(set_current == 1'b1, "commit not applied at the frame event");
    check_set_ports();
    read_active(1);
    read_expect(ADDRESS_COMMIT, 32'h0);
    read_expect(ADDRESS_IRQ_STATUS, 32'h8);
    write_okay(ADDRESS_IRQ_STATUS, 32'h8, 4'h1, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0);
    // long frame_sync gives one event only
    write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
    @(posedge clk);
    #(PORT_DELAY);
    frame_sync = 1'b1;
    wait_core_cycles(10);
    frame_sync = 1'b0;
    commit_model();
    check(set_current == 1'b0, "commit back to set 0");
    check_set_ports();
    // a write of 0 to COMMIT arms nothing
    write_okay(ADDRESS_COMMIT, 32'h0, 4'hF, ORDER_TOGETHER);
    frame_pulse();
    check(set_current == 1'b0, "write of 0 armed a commit");
    // COMMIT without the byte-0 strobe arms nothing
    write_okay(ADDRESS_COMMIT, 32'h1, 4'hE, ORDER_TOGETHER);
    read_expect(ADDRESS_COMMIT, 32'h0);
    // the set that is not current is still awaited
    set_in_use = 2'b10;
    write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
    frame_pulse();
    check(set_current == 1'b0, "commit applied over a set in use");
    read_expect(ADDRESS_COMMIT, 32'h1);
    set_in_use = 2'b01;
    frame_pulse();
    commit_model();
    check(set_current == 1'b1, "commit not retried at the next frame event");
    read_expect(ADDRESS_COMMIT, 32'h0);
    check_set_ports();
    set_in_use = 2'b00;
    // COMMIT write in the cycle of a frame event: armed, applied one event later
    frames_before = aligned_frames;
    align_frame = 1'b1;
    write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
    check(aligned_frames == frames_before + 1 && commit_write_at_frame == 1, "frame event not aligned with the COMMIT write");
    wait_core_cycles(4);
    check(set_current == 1'b1, "commit applied at the frame event of its own write");
    read_expect(ADDRESS_COMMIT, 32'h1);
    frame_pulse();
    commit_model();
    check(set_current == 1'b0, "aligned commit not applied at the next frame event");
    check_set_ports();
    // armed commit applied while a new COMMIT write lands: it stays armed
    write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
    frames_before = aligned_frames;
    align_frame = 1'b1;
    write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
    check(aligned_frames == frames_before + 1 && commit_write_at_frame == 2, "frame event not aligned with the second COMMIT write");
    wait_core_cycles(4);
    commit_model();
    check(set_current == 1'b1, "armed commit not applied");
    read_expect(ADDRESS_COMMIT, 32'h1);
    frame_pulse();
    commit_model();
    check(set_current == 1'b0, "re-armed commit not applied");
    read_expect(ADDRESS_COMMIT, 32'h0);
    check_set_ports();
  endtask

  // An offset write in the cycle of the frame event that applies a commit.
  task automatic test_offset_at_commit();
    logic [31:0] value;
    for (int late = 0; late < 2; late++) begin
      for (int k = 0; k < 8; k += 3) begin
        int frames_before = aligned_frames;
        write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
        value = $urandom;
        if (late == 1) begin
          align_frame = 1'b1;
        end else begin
          align_early = 1'b1;
        end
        write_okay(ADDRESS_OFFSET + 12'(4 * k), value, 4'hF, ORDER_DATA_FIRST);
        wait_core_cycles(4);
        check(aligned_frames == frames_before + 1, "frame event not aligned with the offset write");
        check(commit_write_at_frame == 2 + (late == 1 ? k / 3 + 1 : 0), "offset write did not meet the frame event");
        check(frame_before_strobe == (late == 1 ? 3 : k / 3 + 1), "early frame event not in the write cycle");
        commit_model();
        shadow_model[k] = value;
        check_set_ports();
        read_expect(ADDRESS_OFFSET + 12'(4 * k), value);
        read_active(set_current);
        read_expect(ADDRESS_COMMIT, 32'h0);
      end
    end
  endtask

  task automatic test_irq_clear();
    int events_before;
    write_okay(ADDRESS_IRQ_STATUS, 32'hF, 4'h1, ORDER_TOGETHER);
    pulse_events(3'b111);
    wait_core_cycles(2);
    read_expect(ADDRESS_IRQ_STATUS, 32'h7);
    // a clear without the byte-0 strobe clears nothing
    write_okay(ADDRESS_IRQ_STATUS, 32'hF, 4'hE, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_STATUS, 32'h7);
    write_okay(ADDRESS_IRQ_STATUS, 32'h2, 4'h1, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_STATUS, 32'h5);
    // W1C and a set in one core cycle: the bit stays set
    events_before = aligned_events;
    align_events = 1'b1;
    write_okay(ADDRESS_IRQ_STATUS, 32'h7, 4'h1, ORDER_TOGETHER);
    wait_core_cycles(3);
    check(aligned_events == events_before + 1 && clear_at_set == 1, "events not aligned with the W1C");
    read_expect(ADDRESS_IRQ_STATUS, 32'h7);
    write_okay(ADDRESS_IRQ_STATUS, 32'h7, 4'h1, ORDER_TOGETHER);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0);
  endtask

  // irq rises in the second core cycle after the event.
  task automatic irq_latency(input logic [2:0] which, input string what);
    @(posedge clk);
    #1;
    core_events = which;
    check(irq == 1'b0, {what, ": irq high before the event"});
    @(posedge clk);
    #1;
    core_events = 3'b000;
    check(irq == 1'b0, {what, ": irq high in the cycle after the event"});
    @(posedge clk);
    #1;
    check(irq == 1'b1, {what, ": irq not high in the second cycle after the event"});
  endtask

  task automatic test_irq_and_hold();
    logic [31:0] expected_counts;
    int          edges_before;
    write_okay(ADDRESS_IRQ_STATUS, 32'hF, 4'h1, ORDER_TOGETHER);
    write_okay(ADDRESS_IRQ_ENABLE, 32'h1, 4'h1, ORDER_TOGETHER);
    pulse_events(3'b110);
    wait_core_cycles(3);
    check(irq == 1'b0, "irq from a disabled bit");
    irq_latency(3'b001, "result");
    write_okay(ADDRESS_IRQ_STATUS, 32'h1, 4'h1, ORDER_TOGETHER);
    wait_core_cycles(2);
    check(irq == 1'b0, "irq not low after the clear");
    write_okay(ADDRESS_IRQ_ENABLE, 32'h6, 4'h1, ORDER_TOGETHER);
    wait_core_cycles(2);
    check(irq == 1'b1, "irq not high after enabling a set bit");
    write_okay(ADDRESS_IRQ_STATUS, 32'hF, 4'h1, ORDER_TOGETHER);
    write_okay(ADDRESS_IRQ_ENABLE, 32'hF, 4'h1, ORDER_TOGETHER);
    wait_core_cycles(2);
    // axi_clk_en held low: a write waits, events and irq go on
    edges_before = axi_edges_in_hold;
    @(axi_tick);
    #1;
    fork
      write_okay(ADDRESS_OFFSET + 12'h1C, 32'h5A5A_0007, 4'hF, ORDER_TOGETHER);
      begin
        wait_core_cycles(1);
        #1;
        hold_axi = 1'b1;
        wait_core_cycles(4);
        check(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready, "write not presented in the stop");
        irq_latency(3'b010, "framing with the port stopped");
        for (int i = 0; i < 20; i++) begin
          @(posedge clk);
          #1;
          core_events = 3'($urandom);
          wait_core_cycles($urandom_range(1));
          #1;
          core_events = 3'b000;
        end
        wait_core_cycles(7);
        check(s_axi_awready && s_axi_wready && !s_axi_bvalid, "port moved while stopped");
        check(axi_edges_in_hold == edges_before, "register-port clock edge while axi_clk_en was low");
        hold_axi = 1'b0;
      end
    join
    shadow_model[7] = 32'h5A5A_0007;
    read_expect(ADDRESS_OFFSET + 12'h1C, shadow_model[7]);
    expected_counts = {16'(dropped_expected), 16'(results_expected)};
    read_expect(ADDRESS_COUNTS, expected_counts);
    write_okay(ADDRESS_IRQ_STATUS, 32'hF, 4'h1, ORDER_TOGETHER);
    wait_core_cycles(3);
    check(irq == 1'b0, "irq high after clearing every bit");
    write_okay(ADDRESS_IRQ_ENABLE, 32'h0, 4'h1, ORDER_TOGETHER);
  endtask

  // A counter increment in the cycle of the read returns the old count.
  task automatic test_count_read();
    logic [31:0] data;
    logic [1:0]  response;
    int          strobes_before;
    int          results_before;
    wait_core_cycles(3);
    results_before = results_expected;
    strobes_before = event_on_read_done;
    event_on_read = 1'b1;
    fork
      axi_read(ADDRESS_COUNTS, data, response);
      begin
        @(axi_tick);
        while (event_on_read) begin
          @(axi_tick);
        end
        @(posedge clk);
        #1;
        core_events[0] = 1'b0;
      end
    join
    check(event_on_read_done == strobes_before + 1, "event not aligned with the read");
    check_value(data, {16'(dropped_expected), 16'(results_before)}, "COUNTS read beside an increment");
    read_expect(ADDRESS_COUNTS, {16'(dropped_expected), 16'(results_expected)});
  endtask

  task automatic test_rotation_max();
    rotation_max = 8'h5A;
    read_expect(ADDRESS_ROT_MAX, 32'h5A);
    write_okay(ADDRESS_ROT_MAX, 32'h0, 4'h0, ORDER_TOGETHER);
    wait_core_cycles(3);
    check(clear_cycles == 0, "ROT_MAX cleared by a write without strobes");
    write_okay(ADDRESS_ROT_MAX, 32'h1234, 4'h1, ORDER_DATA_FIRST);
    wait_core_cycles(3);
    check(clear_cycles == 1 && clear_pulses == 1, $sformatf("ROT_MAX clear lasted %0d cycles", clear_cycles));
    read_expect(ADDRESS_ROT_MAX, 32'h0);
    rotation_max = 8'h21;
    write_okay(ADDRESS_ROT_MAX, 32'h0, 4'hF, ORDER_ADDRESS_FIRST);
    wait_core_cycles(3);
    check(clear_cycles == 2 && clear_pulses == 2, "second ROT_MAX clear");
  endtask

  // Random traffic with random ready, events and stops of the port clock.
  task automatic test_random_traffic();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    random_ready = 1'b1;
    fork
      begin
        for (int i = 0; i < 150; i++) begin
          int k = $urandom_range(7);
          value = $urandom;
          write_okay(ADDRESS_OFFSET + 12'(4 * k), value, 4'hF, $urandom_range(2));
          shadow_model[k] = value;
        end
      end
      begin
        for (int i = 0; i < 150; i++) begin
          axi_read(ADDRESS_COUNTS, data, response);
          check(response == OKAY, "COUNTS read response");
        end
      end
      begin
        for (int i = 0; i < 300; i++) begin
          @(posedge clk);
          #1;
          core_events = 3'($urandom) & 3'b011;
          @(posedge clk);
          #1;
          core_events = 3'b000;
          if ($urandom_range(20) == 0) begin
            hold_axi = 1'b1;
            wait_core_cycles($urandom_range(30));
            hold_axi = 1'b0;
          end
        end
      end
    join
    random_ready = 1'b0;
    for (int k = 0; k < 8; k++) begin
      read_expect(ADDRESS_OFFSET + 12'(4 * k), shadow_model[k]);
    end
    read_expect(ADDRESS_COUNTS, {16'(dropped_expected), 16'(results_expected)});
  endtask

  // Register-port reset in each cycle of a write and a read.
  task automatic test_port_reset();
    logic [1:0]  response;
    logic [31:0] data;
    for (int phase = 0; phase < 6; phase++) begin
      write_okay(ADDRESS_OFFSET, 32'h0BAD_0000 + 32'(phase), 4'hF, ORDER_TOGETHER);
      write_okay(ADDRESS_IRQ_ENABLE, 32'hF, 4'h1, ORDER_TOGETHER);
      write_okay(ADDRESS_MAX_SOURCES, 32'(phase), 4'h1, ORDER_TOGETHER);
      pulse_events(3'b001);
      write_okay(ADDRESS_COMMIT, 32'h1, 4'h1, ORDER_TOGETHER);
      fork
        axi_write(ADDRESS_OFFSET + 12'h4, 32'h0BAD_0001, 4'hF, phase % 3, response);
        axi_read(ADDRESS_OFFSET, data, response);
      join_none
      wait_axi_cycles(phase);
      abort_traffic = 1'b1;
      reset_register_port(4);
      while (traffic_running != 0) begin
        @(axi_tick);
      end
      abort_traffic = 1'b0;
      m_awvalid = 1'b0;
      m_wvalid = 1'b0;
      m_arvalid = 1'b0;
      m_bready = 1'b0;
      m_rready = 1'b0;
      // the port is quiet and irq low from the second edge after the fall
      wait_axi_cycles(1);
      check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
            "register port not quiet in reset");
      check(irq == 1'b0, "irq high in register-port reset");
      writes_answered = writes_issued;
      reads_answered = reads_issued;
      model_reset();
      // an access in the first cycle after the reset ends
      axi_read(ADDRESS_CONFIG, data, response);
      check(response == OKAY && data == 32'h00001000, "first read after the register-port reset");
      test_reset_values();
    end
  endtask

  // Whole-block reset length with axi_clk_en running: eight core cycles.
  task automatic test_reset_lengths();
    write_okay(ADDRESS_CONFIG, 32'h0000_0301, 4'hF, ORDER_TOGETHER);
    write_okay(ADDRESS_MAX_SOURCES, 32'h0000_0004, 4'h1, ORDER_TOGETHER);
    @(posedge clk);
    #(PORT_DELAY);
    axi_rst_n = 1'b0;
    rst_n = 1'b0;
    wait_core_cycles(8);
    #(PORT_DELAY);
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    model_reset();
    read_expect(ADDRESS_CONFIG, 32'h00001000);
    read_expect(ADDRESS_STATUS, 32'h0);
    read_expect(ADDRESS_MAX_SOURCES, 32'h7);
  endtask

  // MAIN
  initial begin
    $display("mos_regs unit bench");
    model_reset();
    rotation_max = 8'h00;
    wait_core_cycles(3);
    #(PORT_DELAY);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_cycles(12);
    monitor_on = 1'b1;
    test_reset_values();
    test_status_fields();
    test_orders();
    test_strobes();
    test_max_sources();
    test_unmapped();
    test_read_write_together();
    test_commit();
    test_offset_at_commit();
    test_irq_clear();
    test_irq_and_hold();
    test_count_read();
    test_rotation_max();
    test_random_traffic();
    check(writes_issued == writes_answered && reads_issued == reads_answered,
          $sformatf("responses %0d/%0d writes, %0d/%0d reads", writes_answered, writes_issued,
                    reads_answered, reads_issued));
    test_port_reset();
    test_reset_lengths();
    wait_core_cycles(10);
    $display("writes %0d, reads %0d, register-port edges %0d, checks %0d, errors %0d",
             writes_issued, reads_issued, axi_edges_seen, checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
