diff -u a/tb/mos_tb.sv b/tb/mos_tb.sv
--- a/tb/mos_tb.sv
+++ b/tb/mos_tb.sv
@@ -35,10 +35,12 @@
   localparam logic [11:0] ADDR_ROT_MAX = 12'h018;
   localparam logic [11:0] ADDR_COUNTS = 12'h01C;
   localparam logic [11:0] ADDR_ACTIVE_CONFIG = 12'h020;
+  localparam logic [11:0] ADDR_MAX_SOURCES = 12'h024;
   localparam logic [11:0] ADDR_OFFSET = 12'h040;
   localparam logic [11:0] ADDR_ACTIVE_OFFSET = 12'h060;
-  localparam logic [31:0] ID_VALUE = 32'h4D4F_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D4F_5302;
   localparam logic [31:0] CONFIG_RESET = 32'h0000_1000;
+  localparam int MAX_SOURCES_RESET = 7;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int IRQ_RESULT = 0;
@@ -170,7 +172,10 @@
   logic         s_res_last;
   logic         s_awvalid;
   logic         s_awready;
+  logic [11:0]  s_awaddr;
   logic         s_wvalid;
+  logic [31:0]  s_wdata;
+  logic [3:0]   s_wstrb;
   logic         s_wready;
   logic         s_bvalid;
   logic         s_bready;
@@ -202,7 +207,10 @@
     s_res_last = res_last;
     s_awvalid = s_axi_awvalid;
     s_awready = s_axi_awready;
+    s_awaddr = s_axi_awaddr;
     s_wvalid = s_axi_wvalid;
+    s_wdata = s_axi_wdata;
+    s_wstrb = s_axi_wstrb;
     s_wready = s_axi_wready;
     s_bvalid = s_axi_bvalid;
     s_bready = s_axi_bready;
@@ -317,10 +325,6 @@
     return settings[32 * k +: 32];
   endfunction
 
-  function automatic int result_beats(input int record);
-    return 5 + 4 * int'(result_word[record * 64][19:16]);
-  endfunction
-
   function automatic bit name_has(input int record, input string text);
     string name = record_name[record];
     for (int i = 0; i + text.len() <= name.len(); i++) begin
@@ -500,8 +504,12 @@
     longint      last_beat_edge;
     bit          found_idle;
     bit          settings_known;
+    int          limit;
+    longint      scored_by;
   } expect_t;
 
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
+  longint   last_detection_edge = -1;
   expect_t  expect_queue [$];
   expect_t  current_result;
   int       result_beat = 0;
@@ -513,6 +521,7 @@
   int       results_lost = 0;
   longint   last_result_edge = -100;
   longint   header_edges [$];
+  int       header_limits [$];
   int       result_parity [2] = '{0, 0};
   int       header_parity [2] = '{0, 0};
   longint   last_frame_edge = 0;
@@ -560,6 +569,30 @@
   int      reads_cut = 0;
   longint  write_taken_edge = 0;
   longint  read_taken_edge = 0;
+  logic [11:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
+
+  // MAX_SOURCES history
+  // A write acts at the AXI4-Lite edge at which its BVALID rises, which the
+  // monitor learns at the next AXI4-Lite edge. A detection takes the value
+  // after edge R - 1, where R is the edge that records its count, and its
+  // header is presented at R + SCORE_TO_HEADER at the earliest. The bench
+  // cannot see R, so a change between a detection's last beat and the
+  // latest R it can have fails, unless a test has planned the header in an
+  // idle block, where R is exactly that many edges before it.
+  localparam int SCORE_TO_HEADER = 2;
+  int      max_sources = MAX_SOURCES_RESET;
+  longint  limit_change_edges [$];
+  int      limit_change_values [$];
+  bit      header_planned = 1'b0;
+  bit      limit_write_open = 1'b0;
+  bit      limit_write_applies = 1'b0;
+  int      limit_write_value = 0;
+  longint  limit_close_edge = -1;
+  longint  limit_write_edge = -1;
+  longint  last_axi_edge = -1;
+  longint  port_reset_edge = -1;
 
   // irq watch
   bit      irq_watch = 1'b0;
@@ -572,10 +605,45 @@
   bit          previous_res_waiting = 1'b0;
   logic [64:0] previous_res = '0;
 
+  task automatic note_limit(input longint change_edge, input int value);
+    if (value == max_sources) return;
+    max_sources = value;
+    limit_change_edges.push_back(change_edge);
+    limit_change_values.push_back(value);
+  endtask
+
+  function automatic int limit_after(input longint after_edge);
+    int value = MAX_SOURCES_RESET;
+    foreach (limit_change_edges[i]) if (limit_change_edges[i] <= after_edge) value = limit_change_values[i];
+    return value;
+  endfunction
+
+  // limit of a detection whose header is presented at edge presented
+  task automatic detection_limit(input expect_t entry, input longint presented, output int limit);
+    longint latest = presented - SCORE_TO_HEADER;
+    if (entry.scored_by < latest) latest = entry.scored_by;
+    if (!header_planned) begin
+      foreach (limit_change_edges[i]) begin
+        if (limit_change_edges[i] > entry.last_beat_edge && limit_change_edges[i] < latest) begin
+          fail($sformatf("MAX_SOURCES changed at edge %0d while tag %h was scored", limit_change_edges[i],
+                         entry.tag));
+        end
+      end
+    end
+    header_planned = 1'b0;
+    limit = limit_after(latest - 1);
+  endtask
+
+  function automatic int sent_count(input expect_t entry);
+    int count = int'(result_word[entry.record * 64][19:16]);
+    return count < entry.limit ? count : entry.limit;
+  endfunction
+
   function automatic logic [63:0] expected_beat(input expect_t entry, input int beat);
     logic [63:0] word = result_word[entry.record * 64 + beat];
     if (beat == 0) begin
       word[15:0] = entry.tag;
+      word[19:16] = 4'(sent_count(entry));
       word[63:56] = 8'(results_since_reset);
     end
     return word;
@@ -638,6 +706,9 @@
       entry.last_beat_edge = edge_number;
       entry.found_idle = frame_idle;
       entry.settings_known = frame_settings_known;
+      entry.limit = MAX_SOURCES_RESET;
+      entry.scored_by = NEVER;
+      last_detection_edge = edge_number;
       expect_queue.push_back(entry);
       detections_good++;
       frame_beats = 0;
@@ -660,7 +731,7 @@
       if (!current_result.settings_known) begin
         fail($sformatf("bench sent record %0d with settings it cannot predict", current_result.record));
       end
-      result_total_beats = result_beats(current_result.record);
+      result_total_beats = 5 + 4 * sent_count(current_result);
     end
     want = expected_beat(current_result, result_beat);
     if (s_res_data !== want) begin
@@ -701,6 +772,12 @@
     bit core_reset_acts;
     bit port_reset_acts = 1'b0;
 
+    if (checks_on && limit_write_open && s_axi_edge && s_bvalid && !port_in_reset) begin
+      limit_write_open = 1'b0;
+      limit_write_edge = last_axi_edge;
+      if (limit_write_applies) note_limit(last_axi_edge, limit_write_value);
+    end
+
     // reset synchronisers
     core_sync = {core_sync[0], s_rst_n};
     core_in_reset = !core_sync[1];
@@ -720,6 +797,7 @@
     end
     previous_axi_outputs = s_axi_outputs;
     previous_axi_edge = s_axi_edge;
+    if (s_axi_edge) last_axi_edge = edge_number;
     previous_irq = s_irq;
     if (s_frame_sync && !previous_frame_sync) last_frame_edge = edge_number;
     previous_frame_sync = s_frame_sync;
@@ -731,6 +809,9 @@
     if (port_reset_acts) begin
       port_resets++;
       axi_epoch++;
+      note_limit(edge_number, MAX_SOURCES_RESET);
+      port_reset_edge = edge_number;
+      limit_write_open = 1'b0;
       // a transfer cut by the reset gets no response
       if (write_address_taken) writes_cut++;
       if (read_address_taken) reads_cut++;
@@ -777,6 +858,8 @@
       header_seen = 1'b1;
       if (expect_queue.size() == 0) fail($sformatf("result header %h with no detection owed", s_res_data));
       header_edges.push_back(edge_number);
+      detection_limit(expect_queue[0], edge_number - 1, expect_queue[0].limit);
+      header_limits.push_back(expect_queue[0].limit);
       if (expect_queue[0].found_idle) begin
         int latency = int'(edge_number - expect_queue[0].last_beat_edge);
         latency_samples++;
@@ -827,13 +910,24 @@
     if (aw_moves) begin
       if (write_address_taken) fail("second write address taken before the B response");
       write_address_taken = 1'b1;
+      write_address = s_awaddr;
       writes_requested++;
     end
     if (w_moves) begin
       if (write_data_taken) fail("second write data taken before the B response");
       write_data_taken = 1'b1;
+      write_data = s_wdata;
+      write_strobe = s_wstrb;
+    end
+    if ((aw_moves || w_moves) && write_address_taken && write_data_taken) begin
+      write_taken_edge = edge_number;
+      if ({write_address[11:2], 2'b00} == ADDR_MAX_SOURCES) begin
+        limit_write_open = 1'b1;
+        limit_write_applies = write_strobe[0];
+        limit_write_value = int'(write_data[2:0]);
+        limit_close_edge = edge_number;
+      end
     end
-    if ((aw_moves || w_moves) && write_address_taken && write_data_taken) write_taken_edge = edge_number;
     if (b_moves) begin
       write_address_taken = 1'b0;
       write_data_taken = 1'b0;
@@ -1241,6 +1335,7 @@
   task automatic run_slots_full();
     logic [31:0] status;
     longint first_result_edge;
+    longint twelfth_edge;
     start_bench(1'b0);
     sink_mode = SINK_HOLD;
     for (int n = 0; n < 14; n++) send_record(default_record(n));
@@ -1248,10 +1343,18 @@
       wait_cycles(1);
       if (cycle > 60000) fail("12 detections not taken");
     end
+    // only a first beat waits for a slot, so the 12th detection, which takes
+    // the last free one, is taken in full with every result held
+    twelfth_edge = last_first_beat_edge;
+    while (beats_accepted < 12 * BEATS) begin
+      wait_cycles(1);
+      if (cycle > twelfth_edge + 4000) fail("12th detection not taken in full behind 11 held slots");
+    end
+    $display("12th detection taken in full %0d cycles after its first beat", last_snap_edge - twelfth_edge);
     // the 13th first beat must wait while every slot is held
     wait_cycles(300);
     if (first_beats_accepted != 12) fail("a 13th detection was taken with all 12 slots in use");
-    if (!snap_valid || snap_ready) fail("13th first beat not waiting");
+    if (!snap_valid || snap_ready || source_queue[0].beat != 0) fail("13th first beat not waiting");
     expect_register(ADDR_STATUS, 32'h0000_0C00, 32'h0000_0F01);
     sink_mode = SINK_RANDOM;
     sink_percent = 50;
@@ -1521,7 +1624,7 @@
     logic [31:0] value;
     logic [1:0] response;
     bit lost;
-    logic [11:0] unmapped [6] = '{12'h024, 12'h03C, 12'h080, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h028, 12'h03C, 12'h080, 12'h100, 12'h800, 12'hFFC};
     start_bench(1'b1);
 
     // identity and reset values
@@ -1535,6 +1638,7 @@
     expect_register(ADDR_ROT_MAX, 32'h0);
     expect_register(ADDR_COUNTS, 32'h0);
     expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
+    expect_register(ADDR_MAX_SOURCES, MAX_SOURCES_RESET);
     for (int k = 0; k < 8; k++) begin
       expect_register(ADDR_OFFSET + 12'(4 * k), 32'h0);
       expect_register(ADDR_ACTIVE_OFFSET + 12'(4 * k), 32'h0);
@@ -2000,6 +2104,339 @@
     sends++;
   endtask
 
+  // RUN: LIMITS
+  // The seven-source records are loaded after those of index.txt, so that no
+  // other run sees them.
+  int     limit_first = 0;
+  int     limit_records = 0;
+  int     limit_now = MAX_SOURCES_RESET;
+  int     response_delay = -1;
+  string  limit_files [2] = '{"/limits_detections.hex", "/limits_results.hex"};
+
+  task automatic load_limit_vectors();
+    int    file;
+    int    lines = 0;
+    string line;
+    string path;
+    foreach (limit_files[i]) begin
+      path = {cases_dir, limit_files[i]};
+      file = $fopen(path, "r");
+      if (file == 0) fail($sformatf("cannot read %s", path));
+      if (i == 0) begin
+        while ($fgets(line, file) != 0) if (line.len() > 2 && line.substr(0, 1) != "//") lines++;
+      end
+      $fclose(file);
+    end
+    limit_first = record_total;
+    limit_records = lines / 32;
+    if (limit_records < 2 || limit_first + limit_records > RECORD_LIMIT) fail("seven-source records missing");
+    $readmemh({cases_dir, limit_files[0]}, detection_word, limit_first * 32);
+    $readmemh({cases_dir, limit_files[1]}, result_word, limit_first * 64);
+    for (int r = limit_first; r < limit_first + limit_records; r++) begin
+      record_name[r] = $sformatf("seven_%0d", r - limit_first);
+      record_count[r] = int'(result_word[r * 64][19:16]);
+      if (record_count[r] != 7) fail($sformatf("%s selects %0d sources", record_name[r], record_count[r]));
+      if (record_settings(r) != record_settings(limit_first)) fail("seven-source records with other settings");
+    end
+  endtask
+
+  function automatic int seven_record(input int n);
+    return limit_first + n % limit_records;
+  endfunction
+
+  task automatic write_limit(input int value);
+    axi_write(ADDR_MAX_SOURCES, 32'(value));
+    limit_now = value;
+  endtask
+
+  function automatic int last_header_limit();
+    return header_limits[header_limits.size() - 1];
+  endfunction
+
+  // The solver is idle for four reads 100 cycles apart, so every detection
+  // sent is scored and written back, and only the streamer still works.
+  task automatic wait_solved();
+    logic [31:0] status;
+    longint deadline = cycle + 120000;
+    int idle = 0;
+    wait_source_empty();
+    while (idle < 4) begin
+      wait_cycles(100);
+      axi_read(ADDR_STATUS, status);
+      idle = status[1] ? 0 : idle + 1;
+      if (cycle > deadline) fail("eigensolver still busy");
+    end
+  endtask
+
+  // Every detection whose last beat has been taken is scored from here on.
+  task automatic mark_scored();
+    wait_solved();
+    foreach (expect_queue[i]) if (expect_queue[i].scored_by == NEVER) expect_queue[i].scored_by = cycle;
+  endtask
+
+  // Cycles from the start of a send in an idle block to the detection's last
+  // beat, and from that beat to its header. The block is deterministic from
+  // the same idle state, so both repeat for the same record.
+  longint lead_cycles = -1;
+  longint last_to_header = -1;
+
+  task automatic calibrate(input int record);
+    longint start;
+    int     headers = header_edges.size();
+    wait_quiet();
+    wait_axi_edge();
+    start = cycle;
+    send_record(record);
+    while (header_edges.size() == headers) wait_cycles(1);
+    lead_cycles = last_detection_edge - start;
+    last_to_header = header_edges[headers] - 1 - last_detection_edge;
+    wait_quiet();
+    $display("idle block: last beat %0d cycles after the send, header presented %0d cycles after it",
+             lead_cycles, last_to_header);
+  endtask
+
+  // Send the record again in the idle block and let a MAX_SOURCES write
+  // (reset = 0) or the register port's reset (reset = 1) act at edge
+  // R + offset, where R records the detection's count. Only offset -1 may
+  // change the header's count.
+  task automatic meet_score(input int record, input int offset, input bit reset, input int value);
+    longint start;
+    longint score_edge;
+    longint act_edge;
+    int     shift;
+    int     waits;
+    int     headers = header_edges.size();
+    int     old_limit = limit_now;
+    int     new_limit = reset ? MAX_SOURCES_RESET : value;
+    logic [1:0] response;
+    bit     lost;
+    wait_quiet();
+    wait_axi_edge();
+    shift = int'((lead_cycles + last_to_header - SCORE_TO_HEADER + offset) % 2);
+    if (shift != 0) wait_cycles(1);
+    start = cycle;
+    header_planned = 1'b1;
+    send_record(record);
+    while (last_detection_edge < start) wait_cycles(1);
+    if (last_detection_edge != start + lead_cycles) fail("detection not sent as calibrated");
+    score_edge = last_detection_edge + last_to_header - SCORE_TO_HEADER;
+    act_edge = score_edge + offset;
+    if (reset) begin
+      while (cycle < act_edge - 4) wait_cycles(1);
+      pulse_port_reset(8);
+    end else begin
+      while (cycle < act_edge - write_latency - response_delay - 8) wait_cycles(1);
+      wait_axi_edge();
+      waits = int'(act_edge - cycle - write_latency - response_delay) / 2;
+      repeat (waits - 1) wait_axi_edge();
+      axi_write_timed(ADDR_MAX_SOURCES, 32'(value), 4'hF, response, lost, 0, 0, 1'b1);
+      if (lost || response !== OKAY) fail("MAX_SOURCES write against a scoring end failed");
+    end
+    while (header_edges.size() == headers) wait_cycles(1);
+    if (reset) begin
+      note_port_reset();
+      if (port_reset_edge != act_edge) fail("register port reset not at its planned edge");
+    end else begin
+      if (limit_write_edge != act_edge) fail("MAX_SOURCES write not answered at its planned edge");
+    end
+    limit_now = new_limit;
+    if (header_edges[headers] - 1 != last_detection_edge + last_to_header) fail("header not presented as calibrated");
+    $display("MAX_SOURCES %0d to %0d by %0s at R %0s %0d, header at R + %0d: count %0d", old_limit, new_limit,
+             reset ? "port reset" : "write", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+             SCORE_TO_HEADER, last_header_limit());
+    if (last_header_limit() != (offset < 0 ? new_limit : old_limit)) fail("limit model and plan disagree at the meeting");
+    wait_quiet();
+  endtask
+
+  task automatic run_limits();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [1:0]  response;
+    logic [1:0]  read_response;
+    bit          lost;
+    bit          read_lost;
+    bit          met;
+    int          base;
+    int          deep [$];
+    int          order [8] = '{3, 0, 7, 5, 1, 6, 2, 4};
+    logic [11:0] unmapped [12] = '{12'h028, 12'h02B, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
+                                   12'h080, 12'h0A4, 12'h400, 12'h824, 12'hFFC};
+    logic [11:0] held_unmapped [3] = '{12'h0A4, 12'h084, 12'h0C4};
+    start_bench(1'b1);
+    load_limit_vectors();
+    measure_write_latency();
+
+    // identity and reset value
+    expect_register(ADDR_ID, ID_VALUE);
+    expect_register(ADDR_MAX_SOURCES, MAX_SOURCES_RESET);
+
+    // edges from the last of address and data to BVALID
+    write_limit(MAX_SOURCES_RESET);
+    response_delay = int'(limit_write_edge - limit_close_edge);
+    if (response_delay < 0 || response_delay % 2 != 0) fail("MAX_SOURCES response not on the AXI4-Lite phase");
+    $display("MAX_SOURCES write answered %0d cycles after its address and data were taken", response_delay);
+
+    // every value read back, bits above [2:0] set, through each address alias
+    for (int value = 0; value < 8; value++) begin
+      data = (($urandom | 32'h8000_0008) & 32'hFFFF_FFF8) | 32'(value);
+      axi_write(ADDR_MAX_SOURCES + 12'(value % 4), data);
+      expect_register(ADDR_MAX_SOURCES + 12'(3 - value % 4), value);
+      if (max_sources != value) fail("bench limit model out of step with a write");
+    end
+
+    // only WSTRB[0] applies
+    axi_write(ADDR_MAX_SOURCES, 32'h2);
+    axi_write(ADDR_MAX_SOURCES, 32'hFFFF_FF05, 4'b1110);
+    expect_register(ADDR_MAX_SOURCES, 32'h2);
+    axi_write(ADDR_MAX_SOURCES, 32'h0000_0005, 4'b0000);
+    expect_register(ADDR_MAX_SOURCES, 32'h2);
+    axi_write(ADDR_MAX_SOURCES, 32'hFFFF_FF05, 4'b0001);
+    expect_register(ADDR_MAX_SOURCES, 32'h5);
+
+    // unmapped offsets beside it and aliases in the upper address bits
+    foreach (unmapped[i]) begin
+      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
+      axi_read(unmapped[i], data, SLVERR);
+      if (data !== 32'h0) fail($sformatf("unmapped %h reads %h", unmapped[i], data));
+    end
+    expect_register(ADDR_MAX_SOURCES, 32'h5);
+    expect_register(ADDR_CONFIG, CONFIG_RESET);
+    expect_register(ADDR_IRQ_ENABLE, 32'h0);
+
+    // The address taken three cycles before the data, and after it. These
+    // offsets with address bit 7 clear are MAX_SOURCES, CONFIG and OFFSET1.
+    foreach (held_unmapped[i]) begin
+      for (int order = 0; order < 2; order++) begin
+        axi_write_timed(held_unmapped[i], 32'hFFFF_FFFF, 4'hF, response, lost, order == 0 ? 0 : 3,
+                        order == 0 ? 3 : 0);
+        if (lost || response !== SLVERR) begin
+          fail($sformatf("write to %h with its %s first answered %b", held_unmapped[i],
+                         order == 0 ? "address" : "data", response));
+        end
+      end
+    end
+    expect_register(ADDR_MAX_SOURCES, 32'h5);
+    expect_register(ADDR_CONFIG, CONFIG_RESET);
+    expect_register(ADDR_OFFSET + 12'h4, 32'h0);
+
+    // write and read in one AXI4-Lite cycle: the read returns the old value
+    met = 1'b0;
+    for (int attempt = 0; attempt < 4 && !met; attempt++) begin
+      axi_read(ADDR_MAX_SOURCES, old_value);
+      wait_axi_edge();
+      fork
+        axi_write_timed(ADDR_MAX_SOURCES, old_value ^ 32'h6, 4'hF, response, lost, 0, 0, 1'b1);
+        axi_read_timed(ADDR_MAX_SOURCES, data, read_response, read_lost, 1'b1);
+      join
+      if (lost || read_lost || response !== OKAY || read_response !== OKAY) fail("MAX_SOURCES meeting failed");
+      if (write_taken_edge == read_taken_edge) begin
+        met = 1'b1;
+        if (data !== old_value) begin
+          fail($sformatf("read meeting a MAX_SOURCES write returned %h, expected %h", data, old_value));
+        end
+      end
+      expect_register(ADDR_MAX_SOURCES, old_value ^ 32'h6);
+    end
+    if (!met) fail("MAX_SOURCES write and read never met");
+
+    // the register port's reset returns 7; the next write is offered at once
+    write_limit(3);
+    pulse_port_reset(8);
+    note_port_reset();
+    if (max_sources != MAX_SOURCES_RESET) fail("bench limit model kept a value over the port reset");
+    expect_register(ADDR_MAX_SOURCES, MAX_SOURCES_RESET);
+    limit_now = MAX_SOURCES_RESET;
+
+    // every limit on seven sources, each written before its detection is
+    // sent and after the one before it is scored, with every result held
+    // until all eight are scored
+    use_settings(record_settings(limit_first));
+    sink_mode = SINK_HOLD;
+    base = results_done;
+    for (int n = 0; n < 8; n++) begin
+      write_limit(order[n]);
+      send_record(seven_record(n));
+      mark_scored();
+    end
+    write_limit(7);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 60;
+    wait_results(base + 8);
+    for (int n = 0; n < 8; n++) begin
+      if (header_limits[header_limits.size() - 8 + n] != order[n]) begin
+        fail($sformatf("result %0d not limited to %0d", n, order[n]));
+      end
+    end
+
+    // writes while a result is sent and while res_ready holds it: the result
+    // in flight and the one scored behind it keep 7, a detection sent after
+    // the writes takes the last value
+    wait_quiet();
+    sink_mode = SINK_HOLD;
+    base = results_done;
+    begin
+      int headers = header_edges.size();
+      longint presented;
+      for (int n = 0; n < 2; n++) send_record(seven_record(n));
+      mark_scored();
+      sink_mode = SINK_RANDOM;
+      sink_percent = 40;
+      while (!(header_edges.size() == headers + 1 && result_beat >= 6)) wait_cycles(1);
+      presented = header_edges[headers] - 1;
+      write_limit(2);
+      wait_results(base + 1);
+      if (limit_write_edge <= presented || limit_write_edge >= last_result_edge) fail("write not within the result");
+      while (!(header_edges.size() == headers + 2 && result_beat >= 3)) wait_cycles(1);
+      presented = header_edges[headers + 1] - 1;
+      sink_mode = SINK_HOLD;
+      wait_cycles(4);
+      write_limit(5);
+      wait_cycles(10);
+      sink_mode = SINK_RANDOM;
+      wait_results(base + 2);
+      if (limit_write_edge <= presented || limit_write_edge >= last_result_edge) begin
+        fail("write not within the held result");
+      end
+      send_record(seven_record(2));
+      wait_quiet();
+      if (header_limits[headers] != 7 || header_limits[headers + 1] != 7 || header_limits[headers + 2] != 5) begin
+        fail("results across writes in flight not sent with their limits");
+      end
+    end
+    sink_mode = SINK_ALWAYS;
+
+    // MAX_SOURCES write acting at R - 1, R and R + 1 in an idle block
+    calibrate(seven_record(0));
+    write_limit(6);
+    meet_score(seven_record(0), -1, 1'b0, 1);
+    meet_score(seven_record(0), 0, 1'b0, 4);
+    meet_score(seven_record(0), 1, 1'b0, 0);
+
+    // the register port's reset acting at R - 1, R and R + 1, on a
+    // default-settings record of two or more sources limited to one
+    foreach (default_group[i]) if (record_count[default_group[i]] >= 2) deep.push_back(default_group[i]);
+    if (deep.size() == 0) fail("no default-settings record with two sources");
+    use_settings(DEFAULT_SETTINGS);
+    calibrate(deep[0]);
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_limit(1);
+      meet_score(deep[0], offset, 1'b1, 0);
+    end
+
+    // the core reset keeps MAX_SOURCES
+    write_limit(4);
+    rst_n = 1'b0;
+    wait_cycles(8);
+    rst_n = 1'b1;
+    expect_register(ADDR_MAX_SOURCES, 32'h4);
+    while (core_in_reset) wait_cycles(1);
+    send_record(seven_record(1));
+    wait_quiet();
+    if (results_since_reset != 1 || last_header_limit() != 4) fail("result after a core reset not limited to 4");
+    expect_register(ADDR_MAX_SOURCES, 32'h4);
+    check_counts();
+  endtask
+
   // END OF RUN
   task automatic finish_run();
     wait_quiet();
@@ -2037,6 +2474,7 @@
       "regs": run_regs();
       "interrupts": run_interrupts();
       "collisions": run_collisions();
+      "limits": run_limits();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
