// Model-order selector: covariance, smoothing, eigensolver, scoring and result stream.
module mos
  import mos_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         axi_rst_n,
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [127:0] snap_data,
  input  logic         snap_last,
  input  logic [15:0]  snap_tag,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         frame_sync,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement; until then scan_in and scan_en
  // have no load and scan_out is held low.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_sync_n;
  logic core_in_reset;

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

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // REGISTERS
  logic             solver_busy;
  logic [3:0]       slots_in_use;
  logic             discarding;
  logic [1:0]       set_in_use;
  logic             event_result;
  logic             event_framing;
  logic             event_clamp;
  logic [7:0]       rotation_max;
  logic             rotation_max_clear;
  logic             set_current;
  logic [1:0]       set_criterion;
  logic [2*5-1:0]   set_floor_shift;
  logic [2*8*32-1:0] set_offsets;
  logic [2:0]       max_sources;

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
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .frame_sync         (frame_sync),
    .core_in_reset      (core_in_reset),
    .solver_busy        (solver_busy),
    .slots_in_use       (slots_in_use),
    .ingest_discarding  (discarding),
    .set_in_use         (set_in_use),
    .event_result       (event_result),
    .event_framing      (event_framing),
    .event_clamp        (event_clamp),
    .rotation_max       (rotation_max),
    .rotation_max_clear (rotation_max_clear),
    .set_current        (set_current),
    .set_criterion      (set_criterion),
    .set_floor_shift    (set_floor_shift),
    .set_offsets        (set_offsets),
    .max_sources        (max_sources),
    .irq                (irq)
  );

  // INGEST
  logic        smooth_busy;
  logic        slots_full_next;
  logic [3:0]  free_slot;
  logic        detection_open;
  logic        detection_abort;
  logic        detection_filled;
  logic        ingest_valid;
  logic        ingest_first;
  logic [2:0]  ingest_real_bank;
  logic [8:0]  ingest_real_address;
  logic [31:0] ingest_real_data;
  logic        ingest_imaginary_valid;
  logic [2:0]  ingest_imaginary_bank;
  logic [8:0]  ingest_imaginary_address;
  logic [31:0] ingest_imaginary_data;

  mos_cmac u_cmac (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .test_mode                 (test_mode),
    .snap_valid                (snap_valid),
    .snap_ready                (snap_ready),
    .snap_data                 (snap_data),
    .snap_last                 (snap_last),
    .hold                      (smooth_busy),
    .slots_full_next           (slots_full_next),
    .free_slot                 (free_slot),
    .detection_open            (detection_open),
    .detection_abort           (detection_abort),
    .detection_filled          (detection_filled),
    .event_framing             (event_framing),
    .discarding                (discarding),
    .command_valid             (ingest_valid),
    .command_first             (ingest_first),
    .command_real_bank         (ingest_real_bank),
    .command_real_address      (ingest_real_address),
    .command_real_data         (ingest_real_data),
    .command_imaginary_valid   (ingest_imaginary_valid),
    .command_imaginary_bank    (ingest_imaginary_bank),
    .command_imaginary_address (ingest_imaginary_address),
    .command_imaginary_data    (ingest_imaginary_data)
  );

  // SLOTS
  logic        smooth_start;
  logic [3:0]  solve_slot;
  logic        solve_set;
  logic        smooth_done;
  logic [5:0]  smooth_exponent;
  logic [23:0] smooth_trace;
  logic        results_done;
  logic        score_done;
  logic [3:0]  score_count;
  logic        score_clamp;
  logic        score_criterion;
  logic        stream_valid;
  logic [3:0]  stream_slot;
  logic [15:0] stream_tag;
  logic [3:0]  stream_count;
  logic [7:0]  stream_exponent;
  logic [23:0] stream_trace;
  logic        stream_clamp;
  logic        stream_criterion;
  logic        stream_done;

  mos_slots u_slots (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .detection_open   (detection_open),
    .open_tag         (snap_tag),
    .open_set         (set_current),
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
    .score_count      (score_count[2:0]),
    .max_sources      (max_sources),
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

  // SMOOTHING
  logic                       smooth_valid;
  logic                       smooth_ready;
  logic [BANKS-1:0]           smooth_mask;
  logic [BANKS*9-1:0]         smooth_address;
  logic [SMOOTH_TAG_BITS-1:0] smooth_tag;
  logic                       smooth_answer_valid;
  logic [SMOOTH_TAG_BITS-1:0] smooth_answer_tag;
  logic [BANKS*32-1:0]        smooth_answer_words;
  logic                       load_valid;
  logic                       load_ready;
  logic [23:0]                load_data;
  logic                       load_last;

  mos_smooth u_smooth (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .start        (smooth_start),
    .slot         (solve_slot),
    .busy         (smooth_busy),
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

  // EIGENSOLVER
  logic        result_valid;
  logic        result_ready;
  logic [6:0]  result_index;
  logic [23:0] result_data;
  logic        result_last;

  mos_jacobi #(.LANES(1)) u_jacobi (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_data          (load_data),
    .load_last          (load_last),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_index       (result_index),
    .result_data        (result_data),
    .result_last        (result_last),
    .busy               (solver_busy),
    .rotation_max       (rotation_max),
    .rotation_max_clear (rotation_max_clear)
  );

  assign results_done = result_valid & result_ready & result_last;

  // SCORING
  // The detection is scored with the set that it took at its first beat. The
  // scoring unit holds that set's settings from the detection's first
  // eigenvalue, and the slot records the criterion that it held.
  logic eigenvalue_valid;

  assign eigenvalue_valid = result_valid & result_ready & (result_index < 7'd8);
  assign event_clamp = score_done & score_clamp;

  mos_score u_score (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .eig_valid   (eigenvalue_valid),
    .eig_data    (result_data),
    .trace       (smooth_trace),
    .criterion   (set_criterion[solve_set]),
    .floor_shift (solve_set ? set_floor_shift[9:5] : set_floor_shift[4:0]),
    .offsets     (solve_set ? set_offsets[511:256] : set_offsets[255:0]),
    .criterion_held (score_criterion),
    .done        (score_done),
    .count       (score_count),
    .clamp       (score_clamp)
  );

  // RESULT STREAM
  logic        read_valid;
  logic        read_ready;
  logic [3:0]  read_slot;
  logic [6:0]  read_index;
  logic        read_answer_valid;
  logic [23:0] read_answer_data;

  mos_stream u_stream (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .slot_valid      (stream_valid),
    .slot            (stream_slot),
    .slot_tag        (stream_tag),
    .slot_count      (stream_count),
    .slot_exponent   (stream_exponent),
    .slot_trace      (stream_trace),
    .slot_clamp      (stream_clamp),
    .slot_criterion  (stream_criterion),
    .slot_done       (stream_done),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_data_valid (read_answer_valid),
    .read_data       (read_answer_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last)
  );

  // The streamer frees the slot a cycle after the last beat; the interrupt
  // counts from the beat itself.
  assign event_result = res_valid & res_ready & res_last;

  // BANKS
  logic [BANKS-1:0]    bank_valid;
  logic [BANKS*2-1:0]  bank_kind;
  logic [BANKS*9-1:0]  bank_address;
  logic [BANKS*32-1:0] bank_data;
  logic [BANKS*32-1:0] bank_read_words;

  mos_bank_arbiter u_arbiter (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .ingest_valid             (ingest_valid),
    .ingest_first             (ingest_first),
    .ingest_real_bank         (ingest_real_bank),
    .ingest_real_address      (ingest_real_address),
    .ingest_real_data         (ingest_real_data),
    .ingest_imaginary_valid   (ingest_imaginary_valid),
    .ingest_imaginary_bank    (ingest_imaginary_bank),
    .ingest_imaginary_address (ingest_imaginary_address),
    .ingest_imaginary_data    (ingest_imaginary_data),
    .write_valid              (result_valid),
    .write_ready              (result_ready),
    .write_slot               (solve_slot),
    .write_index              (result_index),
    .write_data               (result_data),
    .smooth_valid             (smooth_valid),
    .smooth_ready             (smooth_ready),
    .smooth_mask              (smooth_mask),
    .smooth_address           (smooth_address),
    .smooth_tag               (smooth_tag),
    .smooth_answer_valid      (smooth_answer_valid),
    .smooth_answer_tag        (smooth_answer_tag),
    .smooth_answer_words      (smooth_answer_words),
    .read_valid               (read_valid),
    .read_ready               (read_ready),
    .read_slot                (read_slot),
    .read_index               (read_index),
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
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .command_valid   (bank_valid[bank]),
      .command_kind    (bank_kind[2*bank +: 2]),
      .command_address (bank_address[9*bank +: 9]),
      .command_data    (bank_data[32*bank +: 32]),
      .read_word       (bank_read_words[32*bank +: 32])
    );
  end

endmodule
