`timescale 1ns/1ps

module mos_tb;

  // TIMING OF THE BENCH
  // Samples are taken just before each core edge and inputs change just after
  // it, so no bench process races the design in zero-delay simulation.
  localparam real GUARD_NS = 0.05;
  localparam real DRIVE_NS = 1.0;
  localparam real AXI_GARBAGE_NS = 0.2;
  localparam real AXI_INPUT_NS = 14.7;

  // VECTORS
  localparam int RECORD_LIMIT = 256;
  localparam int BEATS = 24;

  // ROTATION AND WRITE-BACK TIMING
  // One lane: a pivot read, 18 angle steps and 14 pair updates before the lane
  // latency, and at most the 44 cycles of the targets.
  localparam int ROTATION_LEAST = 33;
  localparam int ROTATION_MOST = 44;
  // The 72 result words are written back from about 141 to 70 cycles before
  // the header of a detection that finds the streamer idle: the eighth
  // eigenvalue, then 130 cycles of scoring.
  localparam int WRITE_BACK_LEAD = 141;
  localparam int WRITE_BACK_WORDS = 72;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_ROT_MAX = 12'h018;
  localparam logic [11:0] ADDR_COUNTS = 12'h01C;
  localparam logic [11:0] ADDR_ACTIVE_CONFIG = 12'h020;
  localparam logic [11:0] ADDR_OFFSET = 12'h040;
  localparam logic [11:0] ADDR_ACTIVE_OFFSET = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4D4F_5301;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_1000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int IRQ_RESULT = 0;
  localparam int IRQ_FRAMING = 1;
  localparam int IRQ_CLAMP = 2;
  localparam int IRQ_COMMIT = 3;

  // criterion, floor shift, offsets 7 to 0
  typedef logic [261:0] settings_t;
  localparam settings_t DEFAULT_SETTINGS = {1'b0, 5'd16, 256'd0};

  // SINK MODES
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD = 2;
  localparam int SINK_HOLD_LAST = 3;
  localparam int SINK_PARITY = 4;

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
  logic         res_ready = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string   test_name = "workload";
  int      part = 0;
  int      seed = 1;
  string   cases_dir = "tests/cases";
  real     period_ns = 13.333;
  longint  cycle = 0;
  longint  watchdog_cycles = 400000;
  bit      checks_on = 1'b0;
  bit      failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] error: %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // SAMPLES BEFORE EACH EDGE
  logic         s_rst_n;
  logic         s_axi_rst_n;
  logic         s_axi_edge;
  logic         s_snap_valid;
  logic         s_snap_ready;
  logic [127:0] s_snap_data;
  logic         s_snap_last;
  logic [15:0]  s_snap_tag;
  logic         s_res_valid;
  logic         s_res_ready;
  logic [63:0]  s_res_data;
  logic         s_res_last;
  logic         s_awvalid;
  logic         s_awready;
  logic         s_wvalid;
  logic         s_wready;
  logic         s_bvalid;
  logic         s_bready;
  logic [1:0]   s_bresp;
  logic         s_arvalid;
  logic         s_arready;
  logic         s_rvalid;
  logic         s_rready;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         s_frame_sync;
  logic         s_irq;
  logic [40:0]  s_axi_outputs;
  logic [40:0]  previous_axi_outputs;
  logic         previous_axi_edge;

  task automatic take_sample();
    s_rst_n = rst_n;
    s_axi_rst_n = axi_rst_n;
    s_axi_edge = axi_clk_en;
    s_snap_valid = snap_valid;
    s_snap_ready = snap_ready;
    s_snap_data = snap_data;
    s_snap_last = snap_last;
    s_snap_tag = snap_tag;
    s_res_valid = res_valid;
    s_res_ready = res_ready;
    s_res_data = res_data;
    s_res_last = res_last;
    s_awvalid = s_axi_awvalid;
    s_awready = s_axi_awready;
    s_wvalid = s_axi_wvalid;
    s_wready = s_axi_wready;
    s_bvalid = s_axi_bvalid;
    s_bready = s_axi_bready;
    s_bresp = s_axi_bresp;
    s_arvalid = s_axi_arvalid;
    s_arready = s_axi_arready;
    s_rvalid = s_axi_rvalid;
    s_rready = s_axi_rready;
    s_rdata = s_axi_rdata;
    s_rresp = s_axi_rresp;
    s_frame_sync = frame_sync;
    s_irq = irq;
    s_axi_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                     s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b0;
      #(period_ns / 2.0 - GUARD_NS) take_sample();
      #(GUARD_NS) clk = 1'b1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_NS);
  endtask

  // VECTORS AND RECORDS
  logic [127:0] detection_word [RECORD_LIMIT * 32];
  logic [63:0]  result_word [RECORD_LIMIT * 64];
  string        record_name [RECORD_LIMIT];
  int           record_count [RECORD_LIMIT];
  int           record_total = 0;

  function automatic string spaced(input string line);
    string text = line;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == 8'd44 || text[i] == 8'd9 || text[i] == 8'd10 || text[i] == 8'd13) begin
        text[i] = " ";
      end
    end
    return text;
  endfunction

  task automatic load_vectors();
    int    file;
    string line;
    string name;
    int    number;
    int    count;
    string path;

    path = {cases_dir, "/index.txt"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if ($sscanf(spaced(line), "%d %s %d", number, name, count) != 3) continue;
      if (number < 0 || number >= RECORD_LIMIT) fail($sformatf("record %0d out of range", number));
      record_name[number] = name;
      record_count[number] = count;
      if (number + 1 > record_total) record_total = number + 1;
    end
    $fclose(file);
    if (record_total == 0) fail("index.txt lists no record");

    foreach (path_list[i]) begin
      path = {cases_dir, path_list[i]};
      file = $fopen(path, "r");
      if (file == 0) fail($sformatf("cannot read %s", path));
      $fclose(file);
    end
    $readmemh({cases_dir, "/detections.hex"}, detection_word);
    $readmemh({cases_dir, "/results.hex"}, result_word);

    // header count against the index
    for (int r = 0; r < record_total; r++) begin
      if ($isunknown(result_word[r * 64]) || $isunknown(detection_word[r * 32])) begin
        fail($sformatf("record %0d missing from the hex files", r));
      end
      if (int'(result_word[r * 64][19:16]) != record_count[r]) begin
        fail($sformatf("record %0d (%s): index count %0d, header count %0d", r, record_name[r],
                       record_count[r], result_word[r * 64][19:16]));
      end
    end
    $display("vectors: %0d records from %s", record_total, cases_dir);
  endtask

  string path_list [2] = '{"/detections.hex", "/results.hex"};

  function automatic settings_t record_settings(input int record);
    logic [127:0] head = detection_word[record * 32];
    return {head[16], head[28:24], detection_word[record * 32 + 26], detection_word[record * 32 + 25]};
  endfunction

  function automatic logic [31:0] config_word(input settings_t settings);
    return {19'd0, settings[260:256], 7'd0, settings[261]};
  endfunction

  function automatic logic [31:0] active_config_word(input settings_t settings, input int set);
    logic [31:0] word = config_word(settings);
    word[16] = 1'(set);
    return word;
  endfunction

  function automatic logic [31:0] offset_of(input settings_t settings, input int k);
    return settings[32 * k +: 32];
  endfunction

  function automatic int result_beats(input int record);
    return 5 + 4 * int'(result_word[record * 64][19:16]);
  endfunction

  function automatic bit name_has(input int record, input string text);
    string name = record_name[record];
    for (int i = 0; i + text.len() <= name.len(); i++) begin
      if (name.substr(i, i + text.len() - 1).tolower() == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  // review cases by name: R1 to R4 (r1_ to r4_), the trace limits and the
  // zero detection
  function automatic bit is_review(input int record);
    string name = record_name[record].tolower();
    if (name.len() >= 3 && name[0] == "r" && name[1] >= "1" && name[1] <= "4" && name[2] == "_") return 1'b1;
    return name_has(record, "trace") || name_has(record, "zero");
  endfunction

  // the sustained group: default settings, not a review case
  function automatic bit is_default_group(input int record);
    return record_settings(record) == DEFAULT_SETTINGS && !is_review(record);
  endfunction

  // CORE INPUT DRIVERS
  typedef struct {
    logic [127:0] data;
    logic         last;
    logic [15:0]  tag;
    int           record;
    int           beat;
  } beat_t;

  beat_t   source_queue [$];
  int      source_gap_percent = 0;
  int      source_wait = 0;
  bit      source_flush = 1'b0;
  bit      source_held = 1'b0;
  bit      random_inputs = 1'b0;
  bit      axi_clock_run = 1'b1;
  int      sink_mode = SINK_ALWAYS;
  int      sink_percent = 100;
  longint  sink_release_edge = 0;
  int      sink_parity = 0;
  bit      source_taken = 1'b0;
  bit      frame_with_first_beat = 1'b0;
  bit      frame_release = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      if (random_inputs) begin
        axi_clk_en = 1'($urandom);
        snap_valid = 1'($urandom);
        snap_data = {$urandom, $urandom, $urandom, $urandom};
        snap_last = 1'($urandom);
        snap_tag = 16'($urandom);
        res_ready = 1'($urandom);
        frame_sync = 1'($urandom);
        continue;
      end

      // AXI4-Lite phase: edges at even core edges only
      axi_clk_en = axi_clock_run && (cycle % 2 == 1);

      // snapshot source
      if (frame_release) begin
        frame_sync = 1'b0;
        frame_release = 1'b0;
      end
      // a source reset with rst_n drops its detection and waits for the release
      if (source_flush) begin
        source_flush = 1'b0;
        source_held = 1'b1;
        while (source_queue.size() > 0 && source_queue[0].beat != 0) void'(source_queue.pop_front());
        snap_valid = 1'b0;
      end
      if (source_held && rst_n) source_held = 1'b0;
      if (source_taken) begin
        source_taken = 1'b0;
        snap_valid = 1'b0;
        if (source_gap_percent > 0 && int'($urandom % 100) < source_gap_percent) source_wait += 1 + $urandom % 4;
      end
      if (!snap_valid && !source_held && source_queue.size() > 0) begin
        if (source_wait > 0) begin
          source_wait--;
        end else if (!(frame_with_first_beat && source_queue[0].beat == 0 && !snap_ready)) begin
          snap_valid = 1'b1;
          snap_data = source_queue[0].data;
          snap_last = source_queue[0].last;
          snap_tag = source_queue[0].tag;
          if (frame_with_first_beat && source_queue[0].beat == 0) begin
            frame_sync = 1'b1;
            frame_release = 1'b1;
            frame_with_first_beat = 1'b0;
          end
        end
      end

      // result sink
      case (sink_mode)
        SINK_ALWAYS: res_ready = 1'b1;
        SINK_RANDOM: res_ready = int'($urandom % 100) < sink_percent;
        SINK_HOLD: res_ready = 1'b0;
        SINK_HOLD_LAST: res_ready = !(res_valid && res_last) || cycle + 1 >= sink_release_edge;
        SINK_PARITY: res_ready = !(res_valid && (result_beat == 0 || res_last)) || (cycle + 1) % 2 == sink_parity;
        default: res_ready = 1'b1;
      endcase
    end
  end

  // AXI4-LITE INPUT DRIVER
  // Inputs hold random values from just after each AXI4-Lite edge until
  // 14.7 ns after it, so a gate that opens one core cycle late takes garbage.
  logic [11:0] m_awaddr = '0;
  logic        m_awvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0]  m_wstrb = '0;
  logic        m_wvalid = 1'b0;
  logic        m_bready = 1'b0;
  logic [11:0] m_araddr = '0;
  logic        m_arvalid = 1'b0;
  logic        m_rready = 1'b0;

  task automatic apply_axi_inputs();
    s_axi_awaddr = m_awaddr;
    s_axi_awvalid = m_awvalid;
    s_axi_wdata = m_wdata;
    s_axi_wstrb = m_wstrb;
    s_axi_wvalid = m_wvalid;
    s_axi_bready = m_bready;
    s_axi_araddr = m_araddr;
    s_axi_arvalid = m_arvalid;
    s_axi_rready = m_rready;
  endtask

  task automatic randomise_axi_inputs();
    s_axi_awaddr = 12'($urandom);
    s_axi_awvalid = 1'($urandom);
    s_axi_wdata = $urandom;
    s_axi_wstrb = 4'($urandom);
    s_axi_wvalid = 1'($urandom);
    s_axi_bready = 1'($urandom);
    s_axi_araddr = 12'($urandom);
    s_axi_arvalid = 1'($urandom);
    s_axi_rready = 1'($urandom);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (random_inputs) begin
        #(DRIVE_NS);
        randomise_axi_inputs();
      end else if (s_axi_edge) begin
        #(AXI_GARBAGE_NS);
        randomise_axi_inputs();
        #(AXI_INPUT_NS - AXI_GARBAGE_NS);
        apply_axi_inputs();
      end
    end
  end

  // RESET MODELS
  // Two-stage synchronisers as the interface gives them: the core one on
  // every core edge, the register port's on AXI4-Lite edges only.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] port_sync = 2'b00;
  bit         core_in_reset = 1'b1;
  bit         port_in_reset = 1'b1;
  int         core_resets = 0;
  int         port_resets = 0;
  longint     port_release_edge = 0;

  // SCOREBOARD STATE
  typedef struct {
    int          record;
    logic [15:0] tag;
    longint      last_beat_edge;
    bit          found_idle;
    bit          settings_known;
  } expect_t;

  expect_t  expect_queue [$];
  expect_t  current_result;
  int       result_beat = 0;
  int       result_total_beats = 0;
  bit       header_seen = 1'b0;
  int       results_since_reset = 0;
  int       results_done = 0;
  int       results_counted = 0;
  int       results_lost = 0;
  longint   last_result_edge = -100;
  longint   header_edges [$];
  int       result_parity [2] = '{0, 0};
  int       header_parity [2] = '{0, 0};
  longint   last_frame_edge = 0;
  bit       previous_frame_sync = 1'b0;
  int       worst_idle_latency = -1;
  int       latency_samples = 0;

  // framing of the accepted beats
  int          frame_beats = 0;
  bit          frame_discarding = 1'b0;
  int          frame_record = -1;
  bit          frame_in_order = 1'b0;
  logic [15:0] frame_tag = '0;
  bit          frame_idle = 1'b0;
  bit          frame_settings_known = 1'b0;
  int          beats_accepted = 0;
  int          first_beats_accepted = 0;
  int          detections_good = 0;
  int          detections_dropped = 0;
  int          drops_counted = 0;
  longint      last_first_beat_edge = 0;
  longint      last_snap_edge = 0;

  // settings model: shadow, the two active sets and the current set
  settings_t   shadow = DEFAULT_SETTINGS;
  settings_t   active_set [2] = '{DEFAULT_SETTINGS, DEFAULT_SETTINGS};
  int          current_set = 0;
  bit          commit_armed = 1'b0;

  // AXI4-Lite accounting
  int      axi_epoch = 0;
  bit      write_address_taken = 1'b0;
  bit      write_data_taken = 1'b0;
  bit      read_address_taken = 1'b0;
  bit      read_due = 1'b0;
  bit      previous_b_waiting = 1'b0;
  bit      previous_r_waiting = 1'b0;
  logic [1:0]  previous_bresp;
  logic [33:0] previous_r;
  int      writes_requested = 0;
  int      writes_answered = 0;
  int      reads_requested = 0;
  int      reads_answered = 0;
  int      writes_cut = 0;
  int      reads_cut = 0;
  longint  write_taken_edge = 0;
  longint  read_taken_edge = 0;

  // irq watch
  bit      irq_watch = 1'b0;
  bit      irq_strict = 1'b0;
  longint  irq_due_edge = -1;
  int      irq_rises = 0;
  bit      previous_irq = 1'b0;

  // result stream hold check
  bit          previous_res_waiting = 1'b0;
  logic [64:0] previous_res = '0;

  function automatic logic [63:0] expected_beat(input expect_t entry, input int beat);
    logic [63:0] word = result_word[entry.record * 64 + beat];
    if (beat == 0) begin
      word[15:0] = entry.tag;
      word[63:56] = 8'(results_since_reset);
    end
    return word;
  endfunction

  task automatic drop_core_state();
    if (result_beat != 0 || header_seen) results_lost++;
    results_lost += expect_queue.size();
    expect_queue.delete();
    result_beat = 0;
    header_seen = 1'b0;
    results_since_reset = 0;
    frame_beats = 0;
    frame_discarding = 1'b0;
  endtask

  // SNAPSHOT BEATS AND FRAMING
  // The register side counts only while it is out of reset.
  task automatic note_drop();
    detections_dropped++;
    if (!port_in_reset) drops_counted++;
  endtask

  task automatic take_snapshot_beat(input longint edge_number);
    beat_t beat;
    if (source_queue.size() == 0) fail("snapshot beat taken with no beat offered");
    beat = source_queue.pop_front();
    if (beat.data !== s_snap_data || beat.last !== s_snap_last) fail("bench source out of step");
    source_taken = 1'b1;
    beats_accepted++;
    last_snap_edge = edge_number;
    if (beat.beat == 0) first_beats_accepted++;

    if (frame_discarding) begin
      if (beat.last) frame_discarding = 1'b0;
      return;
    end

    if (frame_beats == 0) begin
      frame_record = beat.record;
      frame_in_order = beat.record >= 0 && beat.beat == 0;
      frame_tag = s_snap_tag;
      frame_idle = expect_queue.size() == 0 && result_beat == 0;
      frame_settings_known = !commit_armed || shadow == active_set[current_set];
      if (frame_in_order) begin
        frame_settings_known = frame_settings_known
                               && active_set[current_set] == record_settings(beat.record);
      end
      last_first_beat_edge = edge_number;
    end else if (beat.record != frame_record || beat.beat != frame_beats) begin
      frame_in_order = 1'b0;
    end
    frame_beats++;

    if (beat.last && frame_beats == BEATS) begin
      expect_t entry;
      if (!frame_in_order) fail("bench framed a detection that matches no record");
      entry.record = frame_record;
      entry.tag = frame_tag;
      entry.last_beat_edge = edge_number;
      entry.found_idle = frame_idle;
      entry.settings_known = frame_settings_known;
      expect_queue.push_back(entry);
      detections_good++;
      frame_beats = 0;
    end else if (beat.last) begin
      note_drop();
      frame_beats = 0;
    end else if (frame_beats == BEATS) begin
      note_drop();
      frame_discarding = 1'b1;
      frame_beats = 0;
    end
  endtask

  // RESULT BEATS
  task automatic check_result_beat(input longint edge_number);
    logic [63:0] want;
    if (result_beat == 0) begin
      if (expect_queue.size() == 0) fail($sformatf("result header %h with no detection owed", s_res_data));
      current_result = expect_queue.pop_front();
      if (!current_result.settings_known) begin
        fail($sformatf("bench sent record %0d with settings it cannot predict", current_result.record));
      end
      result_total_beats = result_beats(current_result.record);
    end
    want = expected_beat(current_result, result_beat);
    if (s_res_data !== want) begin
      fail($sformatf("record %0d (%s) tag %h beat %0d: got %h, expected %h", current_result.record,
                     record_name[current_result.record], current_result.tag, result_beat, s_res_data,
                     want));
    end
    if (s_res_last !== (result_beat == result_total_beats - 1)) begin
      fail($sformatf("record %0d beat %0d of %0d: res_last %b", current_result.record, result_beat,
                     result_total_beats, s_res_last));
    end
    result_beat++;
    if (result_beat == result_total_beats) begin
      result_beat = 0;
      header_seen = 1'b0;
      results_since_reset++;
      results_done++;
      if (!port_in_reset) results_counted++;
      last_result_edge = edge_number;
      result_parity[edge_number % 2]++;
      if (irq_watch) irq_due_edge = edge_number + 2;
    end
  endtask

  // MONITOR
  // Runs at every core edge on the samples taken just before it.
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      monitor_edge(cycle);
    end
  end

  task automatic monitor_edge(input longint edge_number);
    bit core_reset_before = core_in_reset;
    bit port_reset_before = port_in_reset;
    bit core_reset_acts;
    bit port_reset_acts = 1'b0;

    // reset synchronisers
    core_sync = {core_sync[0], s_rst_n};
    core_in_reset = !core_sync[1];
    core_reset_acts = core_in_reset && !core_reset_before;
    if (s_axi_edge) begin
      port_sync = {port_sync[0], s_axi_rst_n};
      port_in_reset = !port_sync[1];
      port_reset_acts = port_in_reset && !port_reset_before;
      if (!port_in_reset && port_reset_before) port_release_edge = edge_number;
    end

    if (checks_on) begin
      check_known();
      check_core_port(edge_number, core_reset_before);
      check_register_port(edge_number, port_reset_before);
      check_irq(edge_number);
    end
    previous_axi_outputs = s_axi_outputs;
    previous_axi_edge = s_axi_edge;
    previous_irq = s_irq;
    if (s_frame_sync && !previous_frame_sync) last_frame_edge = edge_number;
    previous_frame_sync = s_frame_sync;

    if (core_reset_acts) begin
      core_resets++;
      drop_core_state();
    end
    if (port_reset_acts) begin
      port_resets++;
      axi_epoch++;
      // a transfer cut by the reset gets no response
      if (write_address_taken) writes_cut++;
      if (read_address_taken) reads_cut++;
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      read_address_taken = 1'b0;
      read_due = 1'b0;
      previous_b_waiting = 1'b0;
      previous_r_waiting = 1'b0;
      irq_due_edge = -1;
      results_counted = 0;
      drops_counted = 0;
    end
  endtask

  task automatic check_known();
    if ($isunknown({s_snap_ready, s_res_valid, s_irq, s_axi_outputs})) fail("control output unknown");
    if (s_res_valid && $isunknown({s_res_data, s_res_last})) fail("result beat unknown");
  endtask

  task automatic check_core_port(input longint edge_number, input bit in_reset);
    bit snap_moves = s_snap_valid && s_snap_ready;
    bit res_moves = s_res_valid && s_res_ready;

    if (in_reset) begin
      if (s_snap_ready) fail("snap_ready high while the core is in reset");
      if (s_res_valid) fail("res_valid high while the core is in reset");
      previous_res_waiting = 1'b0;
      return;
    end

    // a result beat offered is held until taken
    if (previous_res_waiting && (!s_res_valid || {s_res_last, s_res_data} !== previous_res)) begin
      fail("result beat changed or withdrawn before it was taken");
    end
    previous_res_waiting = s_res_valid && !s_res_ready;
    previous_res = {s_res_last, s_res_data};

    if (snap_moves) take_snapshot_beat(edge_number);

    // first presentation of a header
    if (res_moves && result_beat == 0) header_parity[edge_number % 2]++;
    if (s_res_valid && result_beat == 0 && !header_seen) begin
      header_seen = 1'b1;
      if (expect_queue.size() == 0) fail($sformatf("result header %h with no detection owed", s_res_data));
      header_edges.push_back(edge_number);
      if (expect_queue[0].found_idle) begin
        int latency = int'(edge_number - expect_queue[0].last_beat_edge);
        latency_samples++;
        if (latency > worst_idle_latency) worst_idle_latency = latency;
      end
    end
    if (res_moves) check_result_beat(edge_number);
  endtask

  task automatic check_register_port(input longint edge_number, input bit in_reset);
    bit aw_moves;
    bit w_moves;
    bit b_moves;
    bit ar_moves;
    bit r_moves;

    // outputs change only at AXI4-Lite edges
    if (s_axi_outputs !== previous_axi_outputs && !previous_axi_edge) begin
      fail("register port output changed away from an AXI4-Lite edge");
    end
    if (!s_axi_edge) return;

    aw_moves = s_awvalid && s_awready;
    w_moves = s_wvalid && s_wready;
    b_moves = s_bvalid && s_bready;
    ar_moves = s_arvalid && s_arready;
    r_moves = s_rvalid && s_rready;

    if (in_reset) begin
      if (aw_moves || w_moves || ar_moves) fail("register port took a transfer while in reset");
      if (s_bvalid || s_rvalid) fail("register port answered while in reset");
      return;
    end

    // responses held until taken
    if (previous_b_waiting && (!s_bvalid || s_bresp !== previous_bresp)) fail("B response dropped or changed");
    if (previous_r_waiting && (!s_rvalid || {s_rresp, s_rdata} !== previous_r)) fail("R response dropped or changed");
    previous_b_waiting = s_bvalid && !s_bready;
    previous_bresp = s_bresp;
    previous_r_waiting = s_rvalid && !s_rready;
    previous_r = {s_rresp, s_rdata};

    // responses against requests
    if (s_bvalid && !(write_address_taken && write_data_taken)) fail("B response with no write owed");
    if (s_rvalid && !read_address_taken) fail("R response with no read owed");
    if (read_due && !s_rvalid) fail("R response not in the AXI4-Lite cycle after its address");
    read_due = 1'b0;
    if (aw_moves) begin
      if (write_address_taken) fail("second write address taken before the B response");
      write_address_taken = 1'b1;
      writes_requested++;
    end
    if (w_moves) begin
      if (write_data_taken) fail("second write data taken before the B response");
      write_data_taken = 1'b1;
    end
    if ((aw_moves || w_moves) && write_address_taken && write_data_taken) write_taken_edge = edge_number;
    if (b_moves) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      writes_answered++;
    end
    if (r_moves) begin
      read_address_taken = 1'b0;
      reads_answered++;
    end
    if (ar_moves) begin
      if (read_address_taken) fail("second read address taken before the R response");
      read_address_taken = 1'b1;
      read_due = 1'b1;
      read_taken_edge = edge_number;
      reads_requested++;
    end
  endtask

  task automatic check_irq(input longint edge_number);
    if (port_in_reset && s_irq) fail("irq high while the register port is in reset");
    if (s_irq && !previous_irq) begin
      irq_rises++;
      if (irq_strict && edge_number - last_result_edge > 2) fail("irq rose with no result event");
    end
    if (irq_due_edge >= 0 && edge_number >= irq_due_edge) begin
      if (!s_irq) fail($sformatf("irq not high 2 core cycles after the last beat at edge %0d", last_result_edge));
      irq_due_edge = -1;
    end
  endtask

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      wait_cycles(1000);
      if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d core cycles", cycle));
    end
  end

  // AXI4-LITE MASTER
  task automatic wait_axi_edge();
    do begin
      @(posedge clk);
      #(DRIVE_NS);
    end while (!s_axi_edge);
  endtask

  task automatic idle_axi();
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_bready = 1'b0;
    m_arvalid = 1'b0;
    m_rready = 1'b0;
  endtask

  // Address and data go out after the given AXI4-Lite cycles; a transfer cut
  // by the register port's reset returns lost and leaves the bus idle.
  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data,
                                 input logic [3:0] strobe, output logic [1:0] response,
                                 output bit lost, input int address_delay = 0,
                                 input int data_delay = 0, input bit aligned = 1'b0);
    int     epoch;
    bit     address_done = 1'b0;
    bit     data_done = 1'b0;
    longint deadline;

    if (!aligned) wait_axi_edge();
    epoch = axi_epoch;
    deadline = cycle + 400;
    lost = 1'b0;
    response = 2'bxx;
    m_awaddr = address;
    m_wdata = data;
    m_wstrb = strobe;
    forever begin
      m_awvalid = !address_done && address_delay <= 0;
      m_wvalid = !data_done && data_delay <= 0;
      m_bready = address_done && data_done;
      wait_axi_edge();
      if (epoch != axi_epoch) begin
        lost = 1'b1;
        idle_axi();
        return;
      end
      if (m_awvalid && s_awready) address_done = 1'b1;
      if (m_wvalid && s_wready) data_done = 1'b1;
      if (m_bready && s_bvalid) begin
        response = s_bresp;
        m_bready = 1'b0;
        m_awvalid = 1'b0;
        m_wvalid = 1'b0;
        return;
      end
      address_delay--;
      data_delay--;
      if (cycle > deadline) fail($sformatf("write to %h not answered", address));
    end
  endtask

  task automatic axi_read_timed(input logic [11:0] address, output logic [31:0] data,
                                output logic [1:0] response, output bit lost,
                                input bit aligned = 1'b0);
    int     epoch;
    bit     address_done = 1'b0;
    longint deadline;

    if (!aligned) wait_axi_edge();
    epoch = axi_epoch;
    deadline = cycle + 400;
    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    m_araddr = address;
    forever begin
      m_arvalid = !address_done;
      m_rready = address_done;
      wait_axi_edge();
      if (epoch != axi_epoch) begin
        lost = 1'b1;
        idle_axi();
        return;
      end
      if (m_arvalid && s_arready) address_done = 1'b1;
      if (m_rready && s_rvalid) begin
        data = s_rdata;
        response = s_rresp;
        m_rready = 1'b0;
        m_arvalid = 1'b0;
        return;
      end
      if (cycle > deadline) fail($sformatf("read of %h not answered", address));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input logic [1:0] want = OKAY);
    logic [1:0] response;
    bit lost;
    axi_write_timed(address, data, strobe, response, lost, $urandom % 2, $urandom % 2);
    if (lost) fail($sformatf("write to %h lost", address));
    if (response !== want) fail($sformatf("write to %h answered %b, expected %b", address, response, want));
    note_write(address, data, strobe);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] want = OKAY);
    logic [1:0] response;
    bit lost;
    axi_read_timed(address, data, response, lost);
    if (lost) fail($sformatf("read of %h lost", address));
    if (response !== want) fail($sformatf("read of %h answered %b, expected %b", address, response, want));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, want, mask));
    end
  endtask

  // bench copy of the shadow set
  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    logic [11:0] word = {address[11:2], 2'b00};
    int k;
    if (word == ADDR_CONFIG) begin
      merged = config_word(shadow);
      for (int b = 0; b < 4; b++) if (strobe[b]) merged[8 * b +: 8] = data[8 * b +: 8];
      shadow[261] = merged[0];
      shadow[260:256] = merged[12:8];
    end
    if (word >= ADDR_OFFSET && word < ADDR_OFFSET + 12'h20) begin
      k = int'((word - ADDR_OFFSET) >> 2);
      merged = offset_of(shadow, k);
      for (int b = 0; b < 4; b++) if (strobe[b]) merged[8 * b +: 8] = data[8 * b +: 8];
      shadow[32 * k +: 32] = merged;
    end
    if (word == ADDR_COMMIT && strobe[0] && data[0]) commit_armed = 1'b1;
  endtask

  // SETTINGS AND COMMIT
  task automatic frame_pulse();
    frame_sync = 1'b1;
    wait_cycles(1);
    frame_sync = 1'b0;
    wait_cycles(1);
  endtask

  task automatic program_shadow(input settings_t settings);
    if (config_word(settings) != config_word(shadow)) axi_write(ADDR_CONFIG, config_word(settings));
    for (int k = 0; k < 8; k++) begin
      if (offset_of(settings, k) != offset_of(shadow, k)) begin
        axi_write(ADDR_OFFSET + 12'(4 * k), offset_of(settings, k));
      end
    end
  endtask

  // Frame events until COMMIT[0] clears; a waiting detection of the other set
  // can hold the commit back for a whole detection.
  task automatic apply_commit(input int tries = 80);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      frame_pulse();
      axi_read(ADDR_COMMIT, data);
      if (!data[0]) begin
        commit_took_effect();
        expect_register(ADDR_ACTIVE_CONFIG, active_config_word(shadow, current_set));
        return;
      end
      wait_cycles(250);
    end
    fail("commit never took effect");
  endtask

  task automatic use_settings(input settings_t settings);
    if (!commit_armed && active_set[current_set] == settings) return;
    wait_source_empty();
    program_shadow(settings);
    axi_write(ADDR_COMMIT, 32'd1);
    apply_commit();
  endtask

  // DETECTIONS
  int sends = 0;

  function automatic logic [15:0] unique_tag(input int record);
    return 16'((sends << 8) | (record & 8'hFF));
  endfunction

  task automatic queue_beats(input int record, input logic [15:0] tag, input int first, input int count,
                             input int last_at = -1);
    beat_t beat;
    for (int b = first; b < first + count; b++) begin
      beat.data = detection_word[record * 32 + 1 + (b % BEATS)];
      beat.last = last_at < 0 ? b == BEATS - 1 : b == last_at;
      beat.tag = tag;
      beat.record = record;
      beat.beat = b < BEATS ? b : -1;
      source_queue.push_back(beat);
    end
  endtask

  task automatic send_record(input int record, input bit own_tag = 1'b0);
    logic [15:0] tag = own_tag ? detection_word[record * 32][15:0] : unique_tag(record);
    use_settings(record_settings(record));
    queue_beats(record, tag, 0, BEATS);
    sends++;
  endtask

  task automatic wait_source_empty(input int limit = 20000);
    longint deadline = cycle + limit;
    while (source_queue.size() > 0) begin
      wait_cycles(1);
      if (cycle > deadline) fail("snapshot source stalled");
    end
  endtask

  task automatic wait_results(input int count, input int limit = 120000);
    longint deadline = cycle + limit;
    while (results_done < count) begin
      wait_cycles(1);
      if (cycle > deadline) fail($sformatf("result %0d not seen", count));
    end
  endtask

  task automatic wait_quiet(input int limit = 120000);
    longint deadline = cycle + limit;
    while (source_queue.size() > 0 || expect_queue.size() > 0 || result_beat != 0
           || frame_beats != 0 || frame_discarding) begin
      wait_cycles(1);
      if (cycle > deadline) fail("block did not go quiet");
    end
  endtask

  // RESETS
  task automatic start_bench(input bit random_start);
    if (random_start) begin
      random_inputs = 1'b1;
      for (int i = 0; i < 6; i++) begin
        rst_n = 1'($urandom);
        axi_rst_n = 1'($urandom);
        wait_cycles(1);
      end
      random_inputs = 1'b0;
      idle_axi();
      snap_valid = 1'b0;
      frame_sync = 1'b0;
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(12);
    checks_on = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_cycles(6);
    if (core_in_reset || port_in_reset) fail("resets not released");
    core_resets = 0;
    port_resets = 0;
  endtask

  task automatic pulse_port_reset(input int length);
    axi_rst_n = 1'b0;
    wait_cycles(length);
    axi_rst_n = 1'b1;
  endtask

  // the register port's reset returns every register, both sets included
  task automatic note_port_reset();
    shadow = DEFAULT_SETTINGS;
    active_set[0] = DEFAULT_SETTINGS;
    active_set[1] = DEFAULT_SETTINGS;
    current_set = 0;
    commit_armed = 1'b0;
  endtask

  task automatic check_counts();
    expect_register(ADDR_COUNTS, {16'(drops_counted), 16'(results_counted)});
  endtask

  // RECORD LISTS
  int default_group [$];
  int review_group [$];
  int scene_group [$];

  task automatic sort_records();
    for (int r = 0; r < record_total; r++) begin
      if (is_review(r)) review_group.push_back(r);
      else if (is_default_group(r)) default_group.push_back(r);
      else scene_group.push_back(r);
    end
    $display("records: %0d default, %0d review, %0d scenes", default_group.size(), review_group.size(),
             scene_group.size());
  endtask

  function automatic int default_record(input int n);
    if (default_group.size() == 0) return -1;
    return default_group[n % default_group.size()];
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    int count = default_group.size() < 8 ? default_group.size() : 8;
    int intervals;
    logic [31:0] rotation;
    if (count < 6) fail("fewer than 6 default-settings records for the workload");
    start_bench(1'b0);
    sink_mode = SINK_ALWAYS;
    for (int n = 0; n < count; n++) send_record(default_group[n], 1'b1);
    wait_results(count);
    wait_quiet();
    // steady state from the second header on
    intervals = header_edges.size() - 2;
    $display("FIGURE detection_cycles %0d", (header_edges[header_edges.size() - 1] - header_edges[1]) / intervals);
    axi_read(ADDR_ROT_MAX, rotation);
    print_figures(rotation);
    check_counts();
  endtask

  task automatic check_rotation(input logic [31:0] rotation);
    if (rotation[31:8] != 0 || rotation[7:0] < ROTATION_LEAST || rotation[7:0] > ROTATION_MOST) begin
      fail($sformatf("ROT_MAX reads %h after detections, expected %0d to %0d cycles", rotation,
                     ROTATION_LEAST, ROTATION_MOST));
    end
  endtask

  task automatic print_figures(input logic [31:0] rotation);
    if (latency_samples == 0) fail("no detection found the block idle");
    $display("FIGURE latency_cycles %0d", worst_idle_latency);
    check_rotation(rotation);
    $display("FIGURE rotation_cycles %0d", rotation[7:0]);
  endtask

  // RUN: LATENCY (review cases, each on an idle block)
  task automatic run_latency();
    logic [31:0] rotation;
    if (review_group.size() < 5) fail("review records missing from index.txt");
    start_bench(1'b0);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    source_gap_percent = 20;
    foreach (review_group[i]) begin
      send_record(review_group[i], 1'b1);
      wait_quiet();
    end
    if (latency_samples != review_group.size()) fail("a review detection did not find the block idle");
    axi_read(ADDR_ROT_MAX, rotation);
    print_figures(rotation);
    check_counts();
  endtask

  // RUN: SCENES (every other record, settings changing between detections)
  task automatic run_scenes();
    start_bench(1'b0);
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    source_gap_percent = 30;
    foreach (scene_group[i]) send_record(scene_group[i], 1'b1);
    wait_quiet();
    check_counts();
  endtask

  // RUN: SLOTS FULL
  task automatic run_slots_full();
    logic [31:0] status;
    longint first_result_edge;
    start_bench(1'b0);
    sink_mode = SINK_HOLD;
    for (int n = 0; n < 14; n++) send_record(default_record(n));
    while (first_beats_accepted < 12) begin
      wait_cycles(1);
      if (cycle > 60000) fail("12 detections not taken");
    end
    // the 13th first beat must wait while every slot is held
    wait_cycles(300);
    if (first_beats_accepted != 12) fail("a 13th detection was taken with all 12 slots in use");
    if (!snap_valid || snap_ready) fail("13th first beat not waiting");
    expect_register(ADDR_STATUS, 32'h0000_0C00, 32'h0000_0F01);
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_results(1);
    first_result_edge = last_result_edge;
    while (first_beats_accepted < 13) wait_cycles(1);
    if (last_first_beat_edge <= first_result_edge) fail("13th detection taken before a slot was freed");
    stream_against_write_back();
    sink_mode = SINK_RANDOM;
    sink_percent = 50;
    wait_quiet(200000);
    if (results_done != 14) fail("results missing");
    check_counts();
  endtask

  // Results held while later detections are solved are released to a ready
  // sink, so that the streamer reads a word every cycle while another
  // detection is written back. With every slot in use the solver runs back to
  // back, so write-backs come one header period apart.
  localparam int STREAM_BACKLOG = 8;
  localparam int STREAM_LEAD = 60;

  task automatic stream_against_write_back();
    longint period;
    longint write_back_edge;
    longint release_edge;
    wait_results(2);
    sink_mode = SINK_HOLD;
    period = header_edges[1] - header_edges[0];
    write_back_edge = header_edges[1] + STREAM_BACKLOG * period - WRITE_BACK_LEAD;
    release_edge = write_back_edge - STREAM_LEAD;
    if (cycle >= release_edge) fail("second result came too late to plan the release");
    while (cycle < release_edge) wait_cycles(1);
    if (results_done != 2 || !header_seen) fail("no result held at the release");

    // results 3 to STREAM_BACKLOG + 1 stream across the write-back of the next
    sink_mode = SINK_ALWAYS;
    wait_results(STREAM_BACKLOG + 1);
    $display("streamer released %0d cycles before a write-back, held results out %0d cycles after its start",
             STREAM_LEAD, last_result_edge - write_back_edge);
    if (last_result_edge < write_back_edge + WRITE_BACK_WORDS) fail("held results did not cover the write-back");
  endtask

  // RUN: RESETS
  // Core reset at beat positions part+1, part+4, ... of a detection, with an
  // older detection in flight; the next whole detection must come out.
  task automatic reset_at_beat(input int position, input bit source_follows);
    int record_a = default_record(position);
    int record_b = default_record(position + 1);
    int start_beats = beats_accepted;
    int start_results;
    int beats_at_release;
    send_record(default_record(position + 2));
    send_record(record_a);
    while (beats_accepted < start_beats + BEATS + position) wait_cycles(1);
    send_record(record_b);
    rst_n = 1'b0;
    if (!source_follows) source_flush = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    start_results = results_done;

    // a beat is on offer in the first cycle after the reset ends
    while (core_in_reset) wait_cycles(1);
    if (!snap_valid) fail("no beat offered as the core reset ended");
    beats_at_release = beats_accepted;
    for (int i = 0; beats_accepted == beats_at_release; i++) begin
      if (i == 8) fail("beat offered as the core reset ended not taken in 8 cycles");
      wait_cycles(1);
    end
    wait_quiet();
    if (results_done != start_results + 1) begin
      fail($sformatf("core reset at beat %0d: %0d results after it", position, results_done - start_results));
    end
  endtask

  task automatic run_resets();
    logic [1:0] response;
    bit lost;
    start_bench(part != 1);
    sink_mode = SINK_RANDOM;
    sink_percent = 80;

    for (int position = part + 1; position <= BEATS; position += 3) begin
      reset_at_beat(position, position % 2 == 0);
    end

    case (part)
      0: begin
        // core reset in the middle of a result; registers kept, port working
        axi_write(ADDR_IRQ_ENABLE, 32'h5);
        send_record(default_record(3));
        send_record(default_record(4));
        while (!(res_valid && result_beat == 3)) wait_cycles(1);
        rst_n = 1'b0;
        wait_cycles(40);
        expect_register(ADDR_STATUS, 32'h1, 32'h1);
        expect_register(ADDR_IRQ_ENABLE, 32'h5);
        rst_n = 1'b1;
        while (core_in_reset) wait_cycles(1);
        expect_register(ADDR_STATUS, 32'h0, 32'h1);
        expect_register(ADDR_ROT_MAX, 32'h0);
        send_record(default_record(5));
        wait_quiet();
        if (results_since_reset != 1) fail("sequence number not restarted by the core reset");
        reset_in_write_back(default_record(5));
      end
      1: begin
        port_reset_sweep(1'b0);
        port_reset_sweep(1'b1);
        port_reset_in_flight();
      end
      default: begin
        // both resets together at minimum length, mid-traffic, and both
        // ports used in the first cycle after they end
        int start_beats = beats_accepted;
        send_record(default_record(6));
        while (beats_accepted < start_beats + 7) wait_cycles(1);
        send_record(default_record(7));
        fork
          axi_write_timed(ADDR_OFFSET, 32'h1234, 4'hF, response, lost);
          begin
            wait_cycles(3);
            rst_n = 1'b0;
            axi_rst_n = 1'b0;
            wait_cycles(8);
            rst_n = 1'b1;
            axi_rst_n = 1'b1;
          end
        join
        idle_axi();
        note_port_reset();
        axi_write(ADDR_OFFSET + 12'h4, 32'h0000_0055);
        expect_register(ADDR_OFFSET, 32'h0);
        expect_register(ADDR_OFFSET + 12'h4, 32'h55);
        axi_write(ADDR_OFFSET + 12'h4, 32'h0);
        wait_quiet();
        if (results_since_reset != 1) fail("detection after the joint reset not returned");
      end
    endcase
    check_counts();
  endtask

  // Core reset in the middle of a detection's write-back, timed from the same
  // detection sent just before on the idle block.
  task automatic reset_in_write_back(input int record);
    longint latency;
    longint reset_edge;
    int headers;
    int start_results = results_done;
    send_record(record);
    wait_quiet();
    latency = header_edges[header_edges.size() - 1] - last_snap_edge;
    send_record(record);
    while (expect_queue.size() == 0) wait_cycles(1);
    headers = header_edges.size();
    reset_edge = last_snap_edge + latency - WRITE_BACK_LEAD + WRITE_BACK_WORDS / 2;
    if (cycle >= reset_edge - 2) fail("write-back reset planned too late");

    // rst_n acts at the second edge after it falls
    while (cycle < reset_edge - 2) wait_cycles(1);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    if (header_edges.size() != headers) fail("header offered before the reset planned for its write-back");
    while (core_in_reset) wait_cycles(1);
    send_record(record);
    wait_quiet();
    if (results_since_reset != 1 || results_done != start_results + 2) begin
      fail("detection after a core reset in a write-back not returned");
    end
  endtask

  // Register port reset at every core cycle of a write (or a read): the
  // transfer is cut or complete, the registers return to reset values, and
  // the master offers its next write in the first AXI4-Lite cycle after.
  task automatic port_reset_sweep(input bit read);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    for (int offset = 0; offset < 10; offset++) begin
      axi_write(ADDR_CONFIG, 32'h0000_0A01);
      fork
        begin
          if (read) axi_read_timed(ADDR_CONFIG, data, response, lost);
          else axi_write_timed(ADDR_OFFSET + 12'h8, 32'hCAFE_0000 + offset, 4'hF, response, lost);
        end
        begin
          wait_cycles(offset + 1);
          axi_rst_n = 1'b0;
          wait_cycles(8);
          axi_rst_n = 1'b1;
        end
      join
      idle_axi();
      note_port_reset();
      if (!port_in_reset) fail("register port reset did not act");
      axi_write(ADDR_OFFSET + 12'h8, 32'h0000_0077);
      if (cycle > port_release_edge + 24) fail("first write after the register port reset was slow");
      expect_register(ADDR_CONFIG, CONFIG_RESET);
      expect_register(ADDR_OFFSET + 12'h8, 32'h77);
      axi_write(ADDR_OFFSET + 12'h8, 32'h0);
    end
  endtask

  // A detection takes a set that forces seven sources and is cut by a
  // register port reset: it must be scored with the default settings.
  task automatic port_reset_in_flight();
    settings_t forcing = DEFAULT_SETTINGS;
    int record = default_record(9);
    forcing[7 * 32 +: 32] = 32'h8000_0000;
    if (record_count[record] == 7) record = default_record(10);
    use_settings(forcing);
    send_raw(record);
    while (frame_beats < 12) wait_cycles(1);
    pulse_port_reset(8);
    while (port_in_reset) wait_cycles(1);
    note_port_reset();
    foreach (expect_queue[i]) expect_queue[i].settings_known = 1'b1;
    frame_settings_known = 1'b1;
    expect_register(ADDR_ACTIVE_OFFSET + 12'h1C, 32'h0);
    expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
    wait_quiet();
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int start_beats;
    start_bench(1'b0);
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    source_gap_percent = 10;
    axi_write(ADDR_IRQ_ENABLE, 32'h2);

    // short: snap_last on beat 10, a good detection, snap_last on beat 1
    queue_beats(default_record(1), unique_tag(1), 0, 10, 9);
    send_record(default_record(0));
    queue_beats(default_record(2), unique_tag(2), 0, 1, 0);
    wait_source_empty();
    wait_cycles(4);
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    if (!irq) fail("irq low with FRAMING set and enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h2);

    // long: five beats after beat 24, then 24 beats with no snap_last
    // followed by a whole detection, all discarded up to its snap_last
    start_beats = beats_accepted;
    queue_beats(default_record(3), unique_tag(3), 0, BEATS + 5, BEATS + 4);
    queue_beats(default_record(4), unique_tag(4), 0, BEATS, 99);
    queue_beats(default_record(5), unique_tag(5), 0, BEATS);
    while (beats_accepted < start_beats + BEATS + 5 + BEATS + 2) wait_cycles(1);
    source_wait = 1000;
    wait_cycles(4);
    expect_register(ADDR_STATUS, 32'h0001_0000, 32'h0001_0000);
    source_wait = 0;
    send_record(default_record(6));
    wait_quiet();
    if (detections_dropped != 4) fail($sformatf("%0d detections dropped, expected 4", detections_dropped));
    if (results_done != 2) fail("good detections not all returned");
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h2);
    check_counts();
  endtask

  // RUN: REGISTERS
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit lost;
    logic [11:0] unmapped [6] = '{12'h024, 12'h03C, 12'h080, 12'h100, 12'h800, 12'hFFC};
    start_bench(1'b1);

    // identity and reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_ID + 12'h3, ID_VALUE);
    expect_register(ADDR_CONFIG, CONFIG_RESET);
    expect_register(ADDR_COMMIT, 32'h0);
    expect_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_ROT_MAX, 32'h0);
    expect_register(ADDR_COUNTS, 32'h0);
    expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
    for (int k = 0; k < 8; k++) begin
      expect_register(ADDR_OFFSET + 12'(4 * k), 32'h0);
      expect_register(ADDR_ACTIVE_OFFSET + 12'(4 * k), 32'h0);
    end

    // unmapped addresses answer SLVERR, read zero and change nothing
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      axi_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0) fail($sformatf("unmapped %h reads %h", unmapped[i], data));
    end
    expect_register(ADDR_CONFIG, CONFIG_RESET);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);

    // fields not named read zero; read-only registers ignore writes
    axi_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_register(ADDR_CONFIG, 32'h0000_1F01);
    axi_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_register(ADDR_IRQ_ENABLE, 32'h0);
    axi_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    axi_write(ADDR_ACTIVE_CONFIG, 32'h0);
    axi_write(ADDR_ACTIVE_OFFSET, 32'h1);
    axi_write(ADDR_COUNTS, 32'hFFFF_FFFF);
    expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
    expect_register(ADDR_ACTIVE_OFFSET, 32'h0);
    expect_register(ADDR_COUNTS, 32'h0);
    expect_register(ADDR_IRQ_STATUS, 32'h0);

    // byte strobes on the offsets and CONFIG
    for (int k = 0; k < 8; k++) begin
      axi_write(ADDR_OFFSET + 12'(4 * k), 32'hA5A5_A5A5);
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = $urandom;
        axi_write(ADDR_OFFSET + 12'(4 * k), value, 4'(strobe));
        expect_register(ADDR_OFFSET + 12'(4 * k), offset_of(shadow, k));
        if (k != 3 && strobe > 3) break;
      end
    end
    axi_write(ADDR_CONFIG, 32'h0000_0000, 4'b0010);
    expect_register(ADDR_CONFIG, 32'h0000_0001);
    axi_write(ADDR_CONFIG, 32'h0000_0C00, 4'b1101);
    expect_register(ADDR_CONFIG, 32'h0000_0000);

    // back-to-back offset writes in each order, then read back
    for (int order = 0; order < 3; order++) begin
      for (int k = 0; k < 8; k++) begin
        value = $urandom;
        axi_write_timed(ADDR_OFFSET + 12'(4 * k), value, 4'hF, response, lost,
                        order == 1 ? 1 : 0, order == 0 ? 1 : 0, k != 0);
        if (lost || response !== OKAY) fail("back-to-back offset write failed");
        note_write(ADDR_OFFSET + 12'(4 * k), value, 4'hF);
      end
      for (int k = 0; k < 8; k++) expect_register(ADDR_OFFSET + 12'(4 * k), offset_of(shadow, k));
    end

    // commit without a frame event waits; the frame event applies it
    axi_write(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_STATUS, 32'h4, 32'h4);
    wait_cycles(20);
    expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
    axi_write(ADDR_IRQ_ENABLE, 32'h8);
    apply_commit(1);
    for (int k = 0; k < 8; k++) expect_register(ADDR_ACTIVE_OFFSET + 12'(4 * k), offset_of(shadow, k));
    expect_register(ADDR_IRQ_STATUS, 32'h8);
    if (!irq) fail("irq low with COMMIT set and enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h8);
    wait_irq_low();
    expect_register(ADDR_IRQ_STATUS, 32'h0);

    // one detection, ROT_MAX and its clear
    send_record(scene_group.size() > 0 ? scene_group[0] : default_record(0), 1'b1);
    wait_quiet();
    axi_read(ADDR_ROT_MAX, data);
    check_rotation(data);
    axi_write(ADDR_ROT_MAX, 32'h0);
    expect_register(ADDR_ROT_MAX, 32'h0);
    check_counts();
  endtask

  // RUN: INTERRUPTS
  task automatic wait_irq_low();
    for (int i = 0; irq; i++) begin
      if (i == 8) fail("irq still high 8 cycles after its cause was cleared");
      wait_cycles(1);
    end
  endtask

  task automatic run_interrupts();
    int clamp_record = -1;
    start_bench(1'b0);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);
    irq_watch = 1'b1;
    irq_strict = 1'b1;
    sink_mode = SINK_PARITY;

    // headers and last beats on alternate core-cycle parities, each RESULT cleared
    for (int n = 0; n < 4; n++) begin
      sink_parity = n % 2;
      send_record(default_record(n));
      wait_results(n + 1);
      wait_cycles(4);
      if (!irq) fail("irq low after a result");
      axi_write(ADDR_IRQ_STATUS, 32'h1);
      wait_irq_low();
    end
    if (irq_rises != 4) fail($sformatf("%0d RESULT interrupts for 4 results", irq_rises));
    if (header_parity[0] == 0 || header_parity[1] == 0) fail("headers not on both core-cycle parities");
    if (result_parity[0] == 0 || result_parity[1] == 0) fail("last beats not on both core-cycle parities");

    // the AXI4-Lite clock held low across a result
    sink_mode = SINK_HOLD_LAST;
    sink_release_edge = 64'h7FFF_FFFF_FFFF;
    send_record(default_record(4));
    while (!(res_valid && res_last)) wait_cycles(1);
    axi_clock_run = 1'b0;
    wait_cycles(10);
    sink_release_edge = cycle + 1;
    wait_results(5);
    wait_cycles(30);
    if (!irq) fail("irq low with the AXI4-Lite clock stopped");
    axi_clock_run = 1'b1;
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'h1);
    axi_write(ADDR_IRQ_STATUS, 32'h1);
    if (irq_rises != 5) fail($sformatf("%0d RESULT interrupts for 5 results", irq_rises));
    irq_strict = 1'b0;
    irq_watch = 1'b0;
    sink_mode = SINK_ALWAYS;

    // CLAMP, FRAMING and COMMIT each on its own enable
    foreach (review_group[i]) if (result_word[review_group[i] * 64][28]) clamp_record = review_group[i];
    if (clamp_record < 0) fail("no review record with the clamp bit");
    axi_write(ADDR_IRQ_ENABLE, 32'h4);
    send_record(clamp_record, 1'b1);
    wait_quiet();
    axi_write(ADDR_IRQ_STATUS, 32'h8);
    expect_register(ADDR_IRQ_STATUS, 32'h5);
    if (!irq) fail("irq low with CLAMP set and enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h5);
    axi_write(ADDR_IRQ_ENABLE, 32'h2);
    wait_irq_low();
    queue_beats(default_record(0), unique_tag(0), 0, 5, 4);
    wait_source_empty();
    wait_cycles(4);
    expect_register(ADDR_IRQ_STATUS, 32'h2);
    if (!irq) fail("irq low with FRAMING set and enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h2);
    axi_write(ADDR_IRQ_ENABLE, 32'h8);
    axi_write(ADDR_COMMIT, 32'h1);
    apply_commit(1);
    expect_register(ADDR_IRQ_STATUS, 32'h8);
    if (!irq) fail("irq low with COMMIT set and enabled");
    axi_write(ADDR_IRQ_STATUS, 32'h8);
    wait_irq_low();
    check_counts();
  endtask

  // RUN: COLLISIONS
  int          write_latency = -1;
  logic [11:0] collide_address [3] = '{ADDR_CONFIG, ADDR_OFFSET + 12'hC, ADDR_IRQ_ENABLE};
  logic [31:0] collide_mask [3] = '{32'h0000_0701, 32'h8765_4321, 32'h0000_000F};
  logic [31:0] value_read;
  logic [1:0]  spare_response;
  bit          spare_lost;

  task automatic commit_took_effect();
    active_set[1 - current_set] = shadow;
    current_set = 1 - current_set;
    commit_armed = 1'b0;
  endtask

  // Cycles from offering a write on an idle port to taking it.
  task automatic measure_write_latency();
    longint offered;
    wait_axi_edge();
    offered = cycle + 2;
    axi_write_timed(ADDR_OFFSET + 12'h1C, 32'h0, 4'hF, spare_response, spare_lost, 0, 0, 1'b1);
    write_latency = int'(write_taken_edge - offered);
    if (write_latency < 0 || write_latency % 2 != 0) fail("write latency not on the AXI4-Lite phase");
  endtask

  // A write offered three AXI4-Lite edges on, with a frame event at the edge
  // where the write will be taken plus delta.
  task automatic write_against_frame(input logic [11:0] address, input logic [31:0] data,
                                     input int delta);
    longint write_edge;
    logic [1:0] response;
    bit lost;
    wait_axi_edge();
    write_edge = cycle + 6 + write_latency;
    fork
      begin
        wait_axi_edge();
        wait_axi_edge();
        axi_write_timed(address, data, 4'hF, response, lost, 0, 0, 1'b1);
      end
      begin
        while (cycle < write_edge + delta - 1) wait_cycles(1);
        frame_sync = 1'b1;
        wait_cycles(1);
        frame_sync = 1'b0;
      end
    join
    if (lost || response !== OKAY) fail("write against a frame event failed");
    note_write(address, data, 4'hF);
    if (write_taken_edge != write_edge) fail("write not taken at its measured edge");
    if (last_frame_edge != write_edge + delta) fail("frame event not at its planned edge");
  endtask

  // outcomes must go from 0 to 1 exactly once over the sweep
  task automatic check_threshold(input int outcome [$], input string what);
    int changes = 0;
    for (int i = 1; i < outcome.size(); i++) begin
      if (outcome[i] != outcome[i - 1]) changes++;
      if (outcome[i] < outcome[i - 1]) fail({what, ": outcomes out of order"});
    end
    if (changes != 1) fail({what, ": the sweep never crossed the meeting cycle"});
  endtask

  task automatic run_collisions();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] read_response;
    bit lost;
    bit read_lost;
    int outcome [$];
    int set_before;
    start_bench(1'b1);
    measure_write_latency();

    // AXI write and read of one register in one AXI4-Lite cycle
    foreach (collide_address[i]) begin
      bit met = 1'b0;
      for (int attempt = 0; attempt < 4 && !met; attempt++) begin
        axi_read(collide_address[i], old_value);
        wait_axi_edge();
        data = old_value ^ collide_mask[i];
        fork
          axi_write_timed(collide_address[i], data, 4'hF, response, lost, 0, 0, 1'b1);
          axi_read_timed(collide_address[i], value_read, read_response, read_lost, 1'b1);
        join
        note_write(collide_address[i], data, 4'hF);
        if (write_taken_edge == read_taken_edge) begin
          met = 1'b1;
          if (value_read !== old_value) begin
            fail($sformatf("read meeting a write of %h returned %h, expected %h", collide_address[i],
                           value_read, old_value));
          end
        end
        expect_register(collide_address[i], data);
      end
      if (!met) fail("write and read never met in one AXI4-Lite cycle");
    end
    axi_write(ADDR_IRQ_ENABLE, 32'h0);

    // offset write in the cycle of the frame event that applies a commit
    for (int delta = -4; delta <= 4; delta++) begin
      axi_write(ADDR_OFFSET + 12'h14, 32'h0000_1111);
      axi_write(ADDR_COMMIT, 32'h1);
      write_against_frame(ADDR_OFFSET + 12'h14, 32'h0000_2222, delta);
      wait_cycles(4);
      expect_register(ADDR_COMMIT, 32'h0);
      expect_register(ADDR_OFFSET + 12'h14, 32'h2222);
      axi_read(ADDR_ACTIVE_OFFSET + 12'h14, data);
      if (data != 32'h1111 && data != 32'h2222) fail($sformatf("active offset 5 reads %h", data));
      outcome.push_back(data == 32'h2222);
      commit_took_effect();
      active_set[current_set][5 * 32 +: 32] = data;
      expect_register(ADDR_ACTIVE_CONFIG, active_config_word(active_set[current_set], current_set));
    end
    check_threshold(outcome, "offset write against the commit's frame event");
    axi_write(ADDR_COMMIT, 32'h1);
    apply_commit();
    expect_register(ADDR_ACTIVE_OFFSET + 12'h14, 32'h2222);

    // COMMIT write in the cycle of a frame event
    outcome.delete();
    for (int delta = -4; delta <= 4; delta++) begin
      set_before = current_set;
      write_against_frame(ADDR_COMMIT, 32'h1, delta);
      wait_cycles(4);
      axi_read(ADDR_COMMIT, data);
      outcome.push_back(!data[0]);
      if (data[0]) apply_commit(1);
      else commit_took_effect();
      if (current_set == set_before) fail("commit lost");
      expect_register(ADDR_ACTIVE_CONFIG, active_config_word(active_set[current_set], current_set));
    end
    check_threshold(outcome, "COMMIT write against a frame event");

    // frame_sync held high gives one event; pulses two cycles apart each give one
    frame_sync = 1'b1;
    wait_cycles(2);
    axi_write(ADDR_COMMIT, 32'h1);
    wait_cycles(30);
    expect_register(ADDR_COMMIT, 32'h1);
    frame_sync = 1'b0;
    wait_cycles(1);
    for (int i = 0; i < 3; i++) begin
      frame_sync = 1'b1;
      wait_cycles(1);
      frame_sync = 1'b0;
      wait_cycles(1);
      if (i == 0) begin
        wait_cycles(4);
        expect_register(ADDR_COMMIT, 32'h0);
        commit_took_effect();
        axi_write(ADDR_COMMIT, 32'h1);
      end
    end
    expect_register(ADDR_COMMIT, 32'h0);
    commit_took_effect();
    expect_register(ADDR_ACTIVE_CONFIG, active_config_word(active_set[current_set], current_set));

    collide_irq();
    collide_commit_blocked();
    frame_at_first_beat();
    check_counts();
  endtask

  // IRQ_STATUS.RESULT set by a last beat in the cycle of its W1C clear.
  // The clear's cycle is found from irq falling after a COMMIT clear (irq is
  // one register after the status), then last beats are released one cycle
  // after, at and before it.
  task automatic collide_irq();
    longint fall_edge;
    int clear_delay;
    logic [1:0] response;
    bit lost;
    int kept [$];
    int steady [$];
    int base = results_done;

    use_settings(DEFAULT_SETTINGS);
    sink_mode = SINK_HOLD_LAST;
    sink_release_edge = 64'h7FFF_FFFF_FFFF;
    for (int n = 0; n < 4; n++) send_record(default_record(n));

    // calibrate the clear on COMMIT
    axi_write(ADDR_COMMIT, 32'h1);
    apply_commit(1);
    axi_write(ADDR_IRQ_ENABLE, 32'h8);
    wait_cycles(4);
    if (!irq) fail("irq low with COMMIT set");
    wait_axi_edge();
    fork
      axi_write_timed(ADDR_IRQ_STATUS, 32'h8, 4'hF, response, lost, 0, 0, 1'b1);
      begin
        while (irq) wait_cycles(1);
        fall_edge = cycle;
      end
    join
    clear_delay = int'(fall_edge - 1 - write_taken_edge);
    axi_write(ADDR_IRQ_ENABLE, 32'h1);

    // the first result sets RESULT
    while (!(res_valid && res_last)) wait_cycles(1);
    sink_release_edge = cycle + 1;
    wait_results(base + 1);
    wait_cycles(4);
    sink_release_edge = 64'h7FFF_FFFF_FFFF;

    for (int delta = 1; delta >= -1; delta--) begin
      longint event_edge;
      bit dropped = 1'b0;
      while (!(res_valid && res_last)) wait_cycles(1);
      wait_axi_edge();
      event_edge = cycle + 6 + write_latency + clear_delay + delta;
      sink_release_edge = event_edge;
      fork
        begin
          wait_axi_edge();
          wait_axi_edge();
          axi_write_timed(ADDR_IRQ_STATUS, 32'h1, 4'hF, response, lost, 0, 0, 1'b1);
        end
        begin
          while (cycle < event_edge + 6) begin
            wait_cycles(1);
            if (!irq) dropped = 1'b1;
          end
        end
      join
      if (last_result_edge != event_edge) fail("last beat not taken at the planned edge");
      if (write_taken_edge != event_edge - clear_delay - delta) fail("W1C write not taken at its planned edge");
      sink_release_edge = 64'h7FFF_FFFF_FFFF;
      axi_read(ADDR_IRQ_STATUS, value_read);
      kept.push_back(value_read[0]);
      steady.push_back(!dropped && value_read[0]);
      $display("RESULT against its clear, event %0d cycles after the clear: %s", delta,
               value_read[0] ? (dropped ? "set again" : "stays set") : "cleared");
    end
    if (kept[0] != 1) fail("RESULT lost against an earlier clear");
    if (steady[1] != 1) fail("RESULT set in the cycle of its W1C clear did not stay set");
    if (kept[2] != 0) fail("W1C clear lost against an earlier RESULT");
    sink_mode = SINK_ALWAYS;
    wait_quiet();
    axi_write(ADDR_IRQ_ENABLE, 32'h0);
    axi_write(ADDR_IRQ_STATUS, 32'hF);
  endtask

  // A commit is held while a detection that took the other set waits.
  task automatic collide_commit_blocked();
    int first = -1;
    int second = -1;
    int set_of_first;
    foreach (scene_group[i]) begin
      if (record_settings(scene_group[i]) != DEFAULT_SETTINGS) begin
        if (first < 0) first = scene_group[i];
        else if (second < 0 && record_settings(scene_group[i]) != record_settings(first)) second = scene_group[i];
      end
    end
    if (first < 0 || second < 0) fail("two records with other settings needed");
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    send_record(first, 1'b1);
    set_of_first = current_set;
    send_record(second, 1'b1);
    wait_source_empty();

    // this commit would overwrite the first detection's set
    program_shadow(DEFAULT_SETTINGS);
    axi_write(ADDR_COMMIT, 32'h1);
    for (int i = 0; i < 3; i++) frame_pulse();
    if (results_done == detections_good - 1) fail("first detection scored before the commit was tried");
    expect_register(ADDR_COMMIT, 32'h1);
    expect_register(ADDR_STATUS, 32'h4, 32'h4);
    expect_register(ADDR_ACTIVE_CONFIG, active_config_word(active_set[current_set], current_set));
    while (results_done < detections_good - 1) wait_cycles(1);
    apply_commit();
    if (current_set != set_of_first) fail("commit went into the wrong set");
    wait_quiet();
  endtask

  // Frame event in the cycle of a first beat. The commit moves every offset by
  // one constant, so both sets score alike and the result is known.
  task automatic frame_at_first_beat();
    settings_t moved = DEFAULT_SETTINGS;
    int base = results_done;
    for (int k = 0; k < 8; k++) moved[32 * k +: 32] = 32'd1000;
    use_settings(DEFAULT_SETTINGS);
    program_shadow(moved);
    axi_write(ADDR_COMMIT, 32'h1);
    shadow = DEFAULT_SETTINGS;
    commit_armed = 1'b0;
    frame_with_first_beat = 1'b1;
    send_raw(default_record(5));
    wait_source_empty();
    if (last_frame_edge != last_first_beat_edge) fail("frame event and first beat did not meet");
    wait_cycles(4);
    expect_register(ADDR_COMMIT, 32'h0);
    wait_quiet();
    if (results_done != base + 1) fail("detection lost at a frame event");
    axi_read(ADDR_ACTIVE_CONFIG, value_read);
    if (value_read[16] == current_set[0]) fail("commit at a first beat not applied");
    shadow = moved;
    commit_took_effect();
  endtask

  task automatic send_raw(input int record);
    queue_beats(record, unique_tag(record), 0, BEATS);
    sends++;
  endtask

  // END OF RUN
  task automatic finish_run();
    wait_quiet();
    wait_cycles(20);
    if (source_queue.size() != 0) fail("beats left in the source");
    if (writes_requested != writes_answered + writes_cut) begin
      fail($sformatf("%0d writes, %0d answers, %0d cut", writes_requested, writes_answered, writes_cut));
    end
    if (reads_requested != reads_answered + reads_cut) begin
      fail($sformatf("%0d reads, %0d answers, %0d cut", reads_requested, reads_answered, reads_cut));
    end
    $display("run %s: %0d detections good, %0d dropped, %0d results, %0d lost to resets, %0d writes, %0d reads, %0d cut, %0d core cycles",
             test_name, detections_good, detections_dropped, results_done, results_lost, writes_answered, reads_answered,
             writes_cut + reads_cut, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($urandom(seed));
    load_vectors();
    sort_records();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "scenes": run_scenes();
      "slots_full": run_slots_full();
      "resets": run_resets();
      "framing": run_framing();
      "regs": run_regs();
      "interrupts": run_interrupts();
      "collisions": run_collisions();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
