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
@@ -500,6 +504,7 @@
     longint      last_beat_edge;
     bit          found_idle;
     bit          settings_known;
+    int          limit;
   } expect_t;
 
   expect_t  expect_queue [$];
@@ -513,6 +518,7 @@
   int       results_lost = 0;
   longint   last_result_edge = -100;
   longint   header_edges [$];
+  int       header_limits [$];
   int       result_parity [2] = '{0, 0};
   int       header_parity [2] = '{0, 0};
   longint   last_frame_edge = 0;
@@ -560,6 +566,25 @@
   int      reads_cut = 0;
   longint  write_taken_edge = 0;
   longint  read_taken_edge = 0;
+  logic [11:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
+
+  // MAX_SOURCES as the register holds it after each core edge. A write acts
+  // at the AXI4-Lite edge at which its BVALID rises, which the monitor learns
+  // at the next AXI4-Lite edge. A header presented at edge P takes the value
+  // after edge P - 1, and the monitor sees that header first in the samples
+  // of edge P + 1.
+  int      max_sources = MAX_SOURCES_RESET;
+  int      max_sources_lagged = MAX_SOURCES_RESET;
+  int      header_limit = MAX_SOURCES_RESET;
+  bit      limit_write_open = 1'b0;
+  bit      limit_write_applies = 1'b0;
+  int      limit_write_value = 0;
+  longint  limit_close_edge = -1;
+  longint  limit_write_edge = -1;
+  longint  last_axi_edge = -1;
+  longint  port_reset_edge = -1;
 
   // irq watch
   bit      irq_watch = 1'b0;
@@ -572,10 +597,16 @@
   bit          previous_res_waiting = 1'b0;
   logic [64:0] previous_res = '0;
 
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
@@ -638,6 +669,7 @@
       entry.last_beat_edge = edge_number;
       entry.found_idle = frame_idle;
       entry.settings_known = frame_settings_known;
+      entry.limit = MAX_SOURCES_RESET;
       expect_queue.push_back(entry);
       detections_good++;
       frame_beats = 0;
@@ -660,7 +692,7 @@
       if (!current_result.settings_known) begin
         fail($sformatf("bench sent record %0d with settings it cannot predict", current_result.record));
       end
-      result_total_beats = result_beats(current_result.record);
+      result_total_beats = 5 + 4 * sent_count(current_result);
     end
     want = expected_beat(current_result, result_beat);
     if (s_res_data !== want) begin
@@ -701,6 +733,17 @@
     bit core_reset_acts;
     bit port_reset_acts = 1'b0;
 
+    if (checks_on && limit_write_open && s_axi_edge && s_bvalid && !port_in_reset) begin
+      limit_write_open = 1'b0;
+      limit_write_edge = last_axi_edge;
+      if (limit_write_applies) begin
+        max_sources = limit_write_value;
+        max_sources_lagged = limit_write_value;
+      end
+    end
+    header_limit = max_sources_lagged;
+    max_sources_lagged = max_sources;
+
     // reset synchronisers
     core_sync = {core_sync[0], s_rst_n};
     core_in_reset = !core_sync[1];
@@ -720,6 +763,7 @@
     end
     previous_axi_outputs = s_axi_outputs;
     previous_axi_edge = s_axi_edge;
+    if (s_axi_edge) last_axi_edge = edge_number;
     previous_irq = s_irq;
     if (s_frame_sync && !previous_frame_sync) last_frame_edge = edge_number;
     previous_frame_sync = s_frame_sync;
@@ -731,6 +775,9 @@
     if (port_reset_acts) begin
       port_resets++;
       axi_epoch++;
+      max_sources = MAX_SOURCES_RESET;
+      port_reset_edge = edge_number;
+      limit_write_open = 1'b0;
       // a transfer cut by the reset gets no response
       if (write_address_taken) writes_cut++;
       if (read_address_taken) reads_cut++;
@@ -777,6 +824,8 @@
       header_seen = 1'b1;
       if (expect_queue.size() == 0) fail($sformatf("result header %h with no detection owed", s_res_data));
       header_edges.push_back(edge_number);
+      header_limits.push_back(header_limit);
+      expect_queue[0].limit = header_limit;
       if (expect_queue[0].found_idle) begin
         int latency = int'(edge_number - expect_queue[0].last_beat_edge);
         latency_samples++;
@@ -827,13 +876,24 @@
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
@@ -1521,7 +1581,7 @@
     logic [31:0] value;
     logic [1:0] response;
     bit lost;
-    logic [11:0] unmapped [6] = '{12'h024, 12'h03C, 12'h080, 12'h100, 12'h800, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h028, 12'h03C, 12'h080, 12'h100, 12'h800, 12'hFFC};
     start_bench(1'b1);
 
     // identity and reset values
@@ -1535,6 +1595,7 @@
     expect_register(ADDR_ROT_MAX, 32'h0);
     expect_register(ADDR_COUNTS, 32'h0);
     expect_register(ADDR_ACTIVE_CONFIG, CONFIG_RESET);
+    expect_register(ADDR_MAX_SOURCES, MAX_SOURCES_RESET);
     for (int k = 0; k < 8; k++) begin
       expect_register(ADDR_OFFSET + 12'(4 * k), 32'h0);
       expect_register(ADDR_ACTIVE_OFFSET + 12'(4 * k), 32'h0);
@@ -2000,6 +2061,362 @@
     sends++;
   endtask
 
+  // RUN: LIMITS
+  // The seven-source records are loaded after those of index.txt, so that no
+  // other run sees them.
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;
+  int     limit_first = 0;
+  int     limit_records = 0;
+  int     limit_now = MAX_SOURCES_RESET;
+  int     header_delay = -1;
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
+  task automatic wait_last_beat_held();
+    longint deadline = cycle + 60000;
+    while (!(res_valid && res_last)) begin
+      wait_cycles(1);
+      if (cycle > deadline) fail("no last beat held");
+    end
+  endtask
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
+  // Cycles from a held last beat taken to the next header seen, with that
+  // result waiting in its slot.
+  task automatic measure_header_delay();
+    int headers = header_edges.size();
+    longint release_edge;
+    wait_last_beat_held();
+    release_edge = cycle + 2;
+    sink_release_edge = release_edge;
+    while (header_edges.size() == headers) wait_cycles(1);
+    sink_release_edge = NEVER;
+    if (last_result_edge != release_edge) fail("held last beat not taken at its release");
+    header_delay = int'(header_edges[headers] - release_edge);
+    if (last_header_limit() != limit_now) fail("limit of the calibration header");
+    $display("next header seen %0d cycles after the last beat", header_delay);
+  endtask
+
+  // The next header is presented offset cycles before the edge of a
+  // MAX_SOURCES write (offset = write edge - header edge).
+  task automatic write_against_header(input int offset, input int value);
+    longint start;
+    longint write_edge;
+    longint release_edge;
+    int     waits = 3;
+    int     headers;
+    int     old_limit = limit_now;
+    int     want;
+    logic [1:0] response;
+    bit lost;
+    wait_last_beat_held();
+    wait_axi_edge();
+    start = cycle;
+    while (2 * waits + write_latency + response_delay - offset + 1 - header_delay < 3) waits++;
+    write_edge = start + 2 * waits + write_latency + response_delay;
+    release_edge = write_edge - offset + 1 - header_delay;
+    headers = header_edges.size();
+    sink_release_edge = release_edge;
+    fork
+      begin
+        repeat (waits - 1) wait_axi_edge();
+        axi_write_timed(ADDR_MAX_SOURCES, 32'(value), 4'hF, response, lost, 0, 0, 1'b1);
+      end
+      begin
+        while (header_edges.size() == headers) wait_cycles(1);
+        sink_release_edge = NEVER;
+      end
+    join
+    if (lost || response !== OKAY) fail("MAX_SOURCES write against a header failed");
+    limit_now = value;
+    if (limit_write_edge != write_edge) fail("MAX_SOURCES write not answered at its planned edge");
+    if (last_result_edge != release_edge) fail("held last beat not taken at its planned edge");
+    if (header_edges[headers] - 1 != write_edge - offset) fail("header not presented at its planned edge");
+    want = offset < 0 ? value : old_limit;
+    $display("MAX_SOURCES %0d to %0d acting %0d cycles after a header: the header takes %0d", old_limit,
+             value, offset, last_header_limit());
+    if (last_header_limit() != want) fail("limit model and plan disagree at the meeting");
+  endtask
+
+  // The same meeting with the register port's reset: offset = reset edge -
+  // header edge. The reset acts at the second AXI4-Lite edge after it falls.
+  task automatic port_reset_against_header(input int offset);
+    longint start;
+    longint reset_edge;
+    longint release_edge;
+    int     waits = 2;
+    int     headers;
+    int     old_limit = limit_now;
+    wait_last_beat_held();
+    wait_axi_edge();
+    start = cycle;
+    while (2 * waits - offset + 1 - header_delay < 3) waits++;
+    reset_edge = start + 2 * waits;
+    release_edge = reset_edge - offset + 1 - header_delay;
+    headers = header_edges.size();
+    sink_release_edge = release_edge;
+    fork
+      begin
+        while (cycle < reset_edge - 4) wait_cycles(1);
+        pulse_port_reset(8);
+      end
+      begin
+        while (header_edges.size() == headers) wait_cycles(1);
+        sink_release_edge = NEVER;
+      end
+    join
+    note_port_reset();
+    limit_now = MAX_SOURCES_RESET;
+    if (port_reset_edge != reset_edge) fail("register port reset not at its planned edge");
+    if (last_result_edge != release_edge) fail("held last beat not taken at its planned edge");
+    if (header_edges[headers] - 1 != reset_edge - offset) fail("header not presented at its planned edge");
+    $display("register port reset %0d cycles after a header with MAX_SOURCES %0d: the header takes %0d",
+             offset, old_limit, last_header_limit());
+    if (last_header_limit() != (offset < 0 ? MAX_SOURCES_RESET : old_limit)) begin
+      fail("limit model and plan disagree at the reset");
+    end
+  endtask
+
+  task automatic release_tail();
+    wait_last_beat_held();
+    sink_release_edge = cycle + 2;
+    wait_quiet();
+    sink_release_edge = NEVER;
+    if (last_header_limit() != limit_now) fail("result after the meetings did not take the last limit");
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
+    // register port reset against a header: default-settings records of two
+    // or more sources limited to one, and the reset one cycle before, at and
+    // one cycle after the header
+    foreach (default_group[i]) if (record_count[default_group[i]] >= 2) deep.push_back(default_group[i]);
+    if (deep.size() == 0) fail("no default-settings record with two sources");
+    sink_mode = SINK_HOLD_LAST;
+    sink_release_edge = NEVER;
+    write_limit(1);
+    for (int n = 0; n < 6; n++) send_record(deep[n % deep.size()]);
+    wait_solved();
+    measure_header_delay();
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (limit_now != 1) write_limit(1);
+      port_reset_against_header(offset);
+    end
+    release_tail();
+
+    // every limit on seven sources, each written while the result before it
+    // holds its last beat
+    use_settings(record_settings(limit_first));
+    base = results_done;
+    write_limit(order[0]);
+    for (int n = 0; n < 8; n++) send_record(seven_record(n));
+    for (int n = 0; n < 8; n++) begin
+      wait_last_beat_held();
+      if (n < 7) write_limit(order[n + 1]);
+      sink_release_edge = cycle + 2;
+      wait_results(base + n + 1);
+      sink_release_edge = NEVER;
+    end
+    for (int n = 0; n < 8; n++) begin
+      if (header_limits[header_limits.size() - 8 + n] != order[n]) begin
+        fail($sformatf("result %0d not limited to %0d", n, order[n]));
+      end
+    end
+
+    // writes while a result is sent, with random stalls and with res_ready
+    // held low: each result keeps its limit and the next takes the new one
+    base = results_done;
+    write_limit(7);
+    sink_mode = SINK_RANDOM;
+    sink_percent = 40;
+    for (int n = 0; n < 3; n++) send_record(seven_record(n));
+    begin
+      int headers = header_edges.size();
+      longint presented;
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
+      wait_quiet();
+      if (header_limits[headers] != 7 || header_limits[headers + 1] != 2 || header_limits[headers + 2] != 5) begin
+        fail("results across writes in flight not sent with their limits");
+      end
+    end
+
+    // MAX_SOURCES write one cycle before, at and one cycle after the edge at
+    // which the next header is presented
+    sink_mode = SINK_HOLD_LAST;
+    sink_release_edge = NEVER;
+    write_limit(6);
+    for (int n = 0; n < 6; n++) send_record(seven_record(n));
+    wait_solved();
+    measure_header_delay();
+    write_against_header(-1, 1);
+    write_against_header(0, 4);
+    write_against_header(1, 0);
+    release_tail();
+    sink_mode = SINK_ALWAYS;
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
@@ -2037,6 +2454,7 @@
       "regs": run_regs();
       "interrupts": run_interrupts();
       "collisions": run_collisions();
+      "limits": run_limits();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
