// Memory-side testbench: ingest, banks, slots and smoothing against expected loads.
`timescale 1ns/1ps

module mos_memory_tb;
  import mos_pkg::*;

  localparam realtime HALF = 6.6665;
  localparam int STREAM_LIMIT = 4096;
  localparam int DETECTION_LIMIT = 256;
  localparam longint WATCHDOG = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(HALF) clk = ~clk;

  // SETTINGS FROM PLUSARGS
  int seed = 1;
  int gap_percent = 30;
  int solve_cycles = 300;
  string vectors = "vectors";

  // DUT SIGNALS
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [127:0] snap_data = '0;
  logic         snap_last = 1'b0;
  logic [15:0]  snap_tag = '0;
  logic         hold;
  logic         slots_full_next;
  logic [3:0]   free_slot;
  logic         detection_open;
  logic         detection_abort;
  logic         detection_filled;
  logic         event_framing;
  logic         discarding;
  logic         command_valid;
  logic         command_first;
  logic [2:0]   command_real_bank;
  logic [8:0]   command_real_address;
  logic [31:0]  command_real_data;
  logic         command_imaginary_valid;
  logic [2:0]   command_imaginary_bank;
  logic [8:0]   command_imaginary_address;
  logic [31:0]  command_imaginary_data;
  logic         smooth_start;
  logic [3:0]   solve_slot;
  logic         solve_set;
  logic         smooth_done;
  logic [5:0]   smooth_exponent;
  logic [23:0]  smooth_trace;
  logic         results_done = 1'b0;
  logic         score_done = 1'b0;
  logic [2:0]   score_count = '0;
  logic         score_clamp = 1'b0;
  logic         score_criterion = 1'b0;
  logic         stream_valid;
  logic [3:0]   stream_slot;
  logic [15:0]  stream_tag;
  logic [3:0]   stream_count;
  logic [7:0]   stream_exponent;
  logic [23:0]  stream_trace;
  logic         stream_clamp;
  logic         stream_criterion;
  logic         stream_done = 1'b0;
  logic [3:0]   slots_in_use;
  logic [1:0]   set_in_use;
  logic         smooth_valid;
  logic         smooth_ready;
  logic [BANKS-1:0]           smooth_mask;
  logic [BANKS*9-1:0]         smooth_address;
  logic [SMOOTH_TAG_BITS-1:0] smooth_tag;
  logic                       smooth_answer_valid;
  logic [SMOOTH_TAG_BITS-1:0] smooth_answer_tag;
  logic [BANKS*32-1:0]        smooth_answer_words;
  logic         read_ready;
  logic         read_answer_valid;
  logic [23:0]  read_answer_data;
  logic         write_ready;
  logic [BANKS-1:0]   bank_valid;
  logic [BANKS*2-1:0] bank_kind;
  logic [BANKS*9-1:0] bank_address;
  logic [BANKS*32-1:0] bank_data;
  logic [BANKS*32-1:0] bank_read_words;
  logic         load_valid;
  logic         load_ready = 1'b0;
  logic [23:0]  load_data;
  logic         load_last;

  mos_cmac u_cmac (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .test_mode                 (1'b0),
    .snap_valid                (snap_valid),
    .snap_ready                (snap_ready),
    .snap_data                 (snap_data),
    .snap_last                 (snap_last),
    .hold                      (hold),
    .slots_full_next           (slots_full_next),
    .free_slot                 (free_slot),
    .detection_open            (detection_open),
    .detection_abort           (detection_abort),
    .detection_filled          (detection_filled),
    .event_framing             (event_framing),
    .discarding                (discarding),
    .command_valid             (command_valid),
    .command_first             (command_first),
    .command_real_bank         (command_real_bank),
    .command_real_address      (command_real_address),
    .command_real_data         (command_real_data),
    .command_imaginary_valid   (command_imaginary_valid),
    .command_imaginary_bank    (command_imaginary_bank),
    .command_imaginary_address (command_imaginary_address),
    .command_imaginary_data    (command_imaginary_data)
  );

  mos_slots u_slots (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .detection_open   (detection_open),
    .open_tag         (snap_tag),
    .open_set         (1'b0),
    .detection_abort  (detection_abort),
    .detection_filled (detection_filled),
    .free_slot        (free_slot),
    .slots_full_next  (slots_full_next),
    .smooth_start     (smooth_start),
    .solve_slot       (solve_slot),
    .solve_set        (solve_set),
    .smooth_done      (smooth_done),
    .smooth_exponent  (smooth_exponent),
    .smooth_trace     (smooth_trace),
    .results_done     (results_done),
    .score_done       (score_done),
    .score_count      (score_count),
    .score_clamp      (score_clamp),
    .score_criterion  (score_criterion),
    .stream_valid     (stream_valid),
    .stream_slot      (stream_slot),
    .stream_tag       (stream_tag),
    .stream_count     (stream_count),
    .stream_exponent  (stream_exponent),
    .stream_trace     (stream_trace),
    .stream_clamp     (stream_clamp),
    .stream_criterion (stream_criterion),
    .stream_done      (stream_done),
    .slots_in_use     (slots_in_use),
    .set_in_use       (set_in_use)
  );

  mos_smooth u_smooth (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (smooth_start),
    .slot         (solve_slot),
    .busy         (hold),
    .read_valid   (smooth_valid),
    .read_ready   (smooth_ready),
    .read_mask    (smooth_mask),
    .read_address (smooth_address),
    .read_tag     (smooth_tag),
    .answer_valid (smooth_answer_valid),
    .answer_tag   (smooth_answer_tag),
    .answer_words (smooth_answer_words),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_last    (load_last),
    .done         (smooth_done),
    .exponent     (smooth_exponent),
    .trace        (smooth_trace)
  );

  mos_bank_arbiter u_arbiter (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ingest_valid             (command_valid),
    .ingest_first             (command_first),
    .ingest_real_bank         (command_real_bank),
    .ingest_real_address      (command_real_address),
    .ingest_real_data         (command_real_data),
    .ingest_imaginary_valid   (command_imaginary_valid),
    .ingest_imaginary_bank    (command_imaginary_bank),
    .ingest_imaginary_address (command_imaginary_address),
    .ingest_imaginary_data    (command_imaginary_data),
    .write_valid              (1'b0),
    .write_ready              (write_ready),
    .write_slot               (4'd0),
    .write_index              (7'd0),
    .write_data               (24'd0),
    .smooth_valid             (smooth_valid),
    .smooth_ready             (smooth_ready),
    .smooth_mask              (smooth_mask),
    .smooth_address           (smooth_address),
    .smooth_tag               (smooth_tag),
    .smooth_answer_valid      (smooth_answer_valid),
    .smooth_answer_tag        (smooth_answer_tag),
    .smooth_answer_words      (smooth_answer_words),
    .read_valid               (1'b0),
    .read_ready               (read_ready),
    .read_slot                (4'd0),
    .read_index               (7'd0),
    .read_answer_valid        (read_answer_valid),
    .read_answer_data         (read_answer_data),
    .bank_valid               (bank_valid),
    .bank_kind                (bank_kind),
    .bank_address             (bank_address),
    .bank_data                (bank_data),
    .bank_read_words          (bank_read_words)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mos_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (1'b0),
      .command_valid   (bank_valid[bank]),
      .command_kind    (bank_kind[2*bank +: 2]),
      .command_address (bank_address[9*bank +: 9]),
      .command_data    (bank_data[32*bank +: 32]),
      .read_word       (bank_read_words[32*bank +: 32])
    );
  end

  // VECTORS
  logic [147:0] stream [STREAM_LIMIT];
  logic [23:0]  expected [DETECTION_LIMIT * 39];
  int           stream_length = 0;
  int           detections = 0;
  int           faulty = 0;
  int           streamed = 0;
  int           errors = 0;
  int           checks = 0;
  longint       cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // SOURCE
  // Beats go out with random gaps; a beat is held until taken.
  int     beat_index = 0;
  longint last_beat_cycle [DETECTION_LIMIT];
  int     good_sent = 0;
  int     framing_events = 0;
  bit     segment_start = 1'b1;
  bit     spaced = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (snap_valid && snap_ready) begin
        segment_start = snap_last;
        if (snap_last && snap_tag[15:12] == 4'h1) begin
          last_beat_cycle[good_sent] = cycle;
          good_sent++;
        end
        beat_index++;
      end
      if (event_framing) framing_events++;
      if ((snap_valid && snap_ready) || !snap_valid) begin
        if (beat_index < stream_length && $urandom_range(0, 99) >= gap_percent
            && !(spaced && segment_start && streamed != good_sent)) begin
          snap_valid <= 1'b1;
          snap_data <= stream[beat_index][127:0];
          snap_last <= stream[beat_index][128];
          snap_tag <= stream[beat_index][144:129];
        end else begin
          snap_valid <= 1'b0;
          snap_data <= 'x;
          snap_last <= 1'bx;
          snap_tag <= 'x;
        end
      end
    end
  end

  // SOLVER STAND-IN
  int     loaded = 0;
  int     load_word = 0;
  int     solved = 0;
  int     smoothed = 0;
  int     credit_stalls = 0;
  int     bank_stalls = 0;
  int     idle_issue = 0;
  int     ready_percent = 90;
  bit     verbose = 1'b0;
  longint smooth_begin = 0;
  longint worst_smoothing = 0;
  longint worst_latency = 0;
  longint solve_end = -1;
  bit     solving = 1'b0;

  always @(posedge clk) begin
    results_done <= 1'b0;
    score_done <= 1'b0;
    if (rst_n) begin
      if (load_valid && load_ready) begin
        int base;
        base = loaded * 39;
        checks++;
        if (load_data !== expected[base + 3 + load_word]) begin
          fail($sformatf("detection %0d load word %0d is %h, expected %h", loaded, load_word, load_data,
                         expected[base + 3 + load_word]));
        end
        if (load_last !== (load_word == 35)) fail("load_last misplaced");
        load_word++;
        if (load_last) begin
          longint latency;
          latency = cycle - last_beat_cycle[loaded];
          if (latency > worst_latency) worst_latency = latency;
          load_word = 0;
          loaded++;
          solving = 1'b1;
          solve_end = cycle + solve_cycles + $urandom_range(0, solve_cycles);
        end
      end
      if (smooth_start) begin
        smooth_begin = cycle;
      end
      if (smooth_done) begin
        checks += 2;
        if (6'(smooth_exponent) !== expected[smoothed * 39 + 1][5:0]) fail("exponent differs");
        if (smooth_trace !== expected[smoothed * 39 + 2]) fail("normalised trace differs");
        smoothed++;
        if (cycle - smooth_begin > worst_smoothing) worst_smoothing = cycle - smooth_begin;
        if (verbose) $display("smoothing %0d took %0d cycles", smoothed, cycle - smooth_begin);
      end
      if (solving && cycle == solve_end) begin
        results_done <= 1'b1;
        score_done <= 1'b1;
        score_count <= 3'(solved);
        score_clamp <= solved[0];
        score_criterion <= solved[1];
        solved++;
        solving = 1'b0;
      end
      load_ready <= $urandom_range(0, 99) < ready_percent;
      if (u_smooth.busy) begin
        if (u_smooth.request_valid && !u_smooth.credit) credit_stalls++;
        if (smooth_valid && !smooth_ready) bank_stalls++;
        if (u_smooth.issuing && !u_smooth.request_valid) idle_issue++;
      end
    end
  end

  // STREAMER STAND-IN
  int stream_wait = 0;

  always @(posedge clk) begin
    stream_done <= 1'b0;
    if (rst_n && stream_valid && !stream_done) begin
      if (stream_wait == 0) begin
        int base;
        base = streamed * 39;
        checks++;
        if (stream_tag !== expected[base][15:0] || stream_count !== 4'(streamed & 7)
            || stream_exponent !== 8'(signed'(expected[base + 1][5:0])) || stream_trace !== expected[base + 2]
            || stream_clamp !== streamed[0] || stream_criterion !== streamed[1]) begin
          fail($sformatf("record of detection %0d: tag %h count %0d exponent %0d", streamed, stream_tag,
                         stream_count, stream_exponent));
        end
        stream_done <= 1'b1;
        streamed++;
        stream_wait = $urandom_range(0, 3) == 0 ? $urandom_range(0, 3000) : $urandom_range(0, 20);
      end else begin
        stream_wait--;
      end
    end
  end

  // SEQUENCE
  initial begin
    int file;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("solve=%d", solve_cycles));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("ready=%d", ready_percent));
    verbose = $test$plusargs("verbose");
    spaced = $test$plusargs("spaced");
    void'($urandom(seed));
    $readmemh({vectors, "/stream.hex"}, stream);
    $readmemh({vectors, "/expected.hex"}, expected);
    while (stream_length < STREAM_LIMIT && !stream[stream_length][147]) stream_length++;
    for (int index = 0; index < stream_length; index++) begin
      if (stream[index][128] && stream[index][144:141] == 4'h1) detections++;
      if (stream[index][128] && stream[index][144:141] == 4'hB) faulty++;
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (streamed == detections || cycle > WATCHDOG);
    repeat (20) @(posedge clk);
    if (cycle > WATCHDOG) fail($sformatf("watchdog: loaded %0d streamed %0d of %0d", loaded, streamed, detections));
    if (framing_events != faulty) fail($sformatf("%0d framing events for %0d faulty detections", framing_events, faulty));
    $display("detections %0d loaded %0d streamed %0d framing events %0d checks %0d errors %0d", detections,
             loaded, streamed, framing_events, checks, errors);
    $display("smoothing stalls: credit %0d bank %0d", credit_stalls, bank_stalls);
    $display("worst last-beat to load_last %0d cycles, worst start to done %0d cycles", worst_latency,
             worst_smoothing);
    if (errors == 0 && loaded == detections && checks > 36 * detections) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
