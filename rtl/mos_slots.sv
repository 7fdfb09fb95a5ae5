// Twelve detection slots in arrival order and their records.
module mos_slots
  import mos_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        detection_open,
  input  logic [15:0] open_tag,
  input  logic        open_set,
  input  logic        detection_abort,
  input  logic        detection_filled,
  output logic [3:0]  free_slot,
  output logic        slots_full_next,
  output logic        smooth_start,
  output logic [3:0]  solve_slot,
  output logic        solve_set,
  input  logic        smooth_done,
  input  logic [5:0]  smooth_exponent,
  input  logic [23:0] smooth_trace,
  input  logic        results_done,
  input  logic        score_done,
  input  logic [2:0]  score_count,
  input  logic [2:0]  max_sources,
  input  logic        score_clamp,
  input  logic        score_criterion,
  output logic        stream_valid,
  output logic [3:0]  stream_slot,
  output logic [15:0] stream_tag,
  output logic [3:0]  stream_count,
  output logic [7:0]  stream_exponent,
  output logic [23:0] stream_trace,
  output logic        stream_clamp,
  output logic        stream_criterion,
  input  logic        stream_done,
  output logic [3:0]  slots_in_use,
  output logic [1:0]  set_in_use
);

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] previous_slot(input logic [3:0] slot);
    return (slot == 4'd0) ? 4'(SLOTS - 1) : slot - 4'd1;
  endfunction

  // Pointers stay below SLOTS. Reads clamp the spare codes to the last slot
  // so that they never index past the records.
  function automatic logic [3:0] slot_index(input logic [3:0] slot);
    return (slot > 4'(SLOTS - 1)) ? 4'(SLOTS - 1) : slot;
  endfunction

  // ORDER
  // Slots from head to tail are in use. Those before the solve pointer are
  // scored and wait for the streamer; the solve pointer is the slot being
  // solved or the oldest filled one.
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [3:0]       solve_pointer;
  logic [3:0]       used;
  logic [3:0]       waiting;
  logic [3:0]       scored;
  logic             solving;
  logic             score_pending;
  logic             results_pending;
  logic             solve_end;
  logic [SLOTS-1:0] unscored;
  logic [SLOTS-1:0] set_index;

  assign free_slot = tail;
  assign solve_slot = solve_pointer;
  assign smooth_start = (waiting != 4'd0) & ~solving;
  assign solve_end = solving & ~score_pending & ~results_pending;
  assign slots_full_next = ((used == 4'(SLOTS)) | ((used == 4'(SLOTS - 1)) & detection_open)) & ~stream_done
                           & ~detection_abort;
  assign slots_in_use = used;
  assign stream_valid = scored != 4'd0;
  assign stream_slot = head;
  assign set_in_use = {|(unscored & set_index), |(unscored & ~set_index)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      solve_pointer <= 4'd0;
      used <= 4'd0;
      waiting <= 4'd0;
      scored <= 4'd0;
      solving <= 1'b0;
      score_pending <= 1'b0;
      results_pending <= 1'b0;
      unscored <= '0;
      set_index <= '0;
    end else begin
      if (detection_open) begin
        tail <= next_slot(tail);
        unscored[tail] <= 1'b1;
        set_index[tail] <= open_set;
      end
      if (detection_abort) begin
        tail <= previous_slot(tail);
        unscored[previous_slot(tail)] <= 1'b0;
      end
      used <= used + 4'(detection_open) - 4'(detection_abort) - 4'(stream_done);
      waiting <= waiting + 4'(detection_filled) - 4'(smooth_start);
      if (smooth_start) begin
        solving <= 1'b1;
        score_pending <= 1'b1;
        results_pending <= 1'b1;
      end
      if (score_done) begin
        score_pending <= 1'b0;
        unscored[solve_pointer] <= 1'b0;
      end
      if (results_done) begin
        results_pending <= 1'b0;
      end
      if (solve_end) begin
        solving <= 1'b0;
        solve_pointer <= next_slot(solve_pointer);
      end
      scored <= scored + 4'(solve_end) - 4'(stream_done);
      if (stream_done) begin
        head <= next_slot(head);
      end
    end
  end

  // RECORDS
  // The source count is limited as it is recorded, so that a result's header
  // and its beats agree whatever is written to the limit later.
  logic [2:0]  recorded_count;

  assign recorded_count = (max_sources < score_count) ? max_sources : score_count;

  logic        record_clk;
  logic [15:0] record_tag [SLOTS];
  logic [5:0]  record_exponent [SLOTS];
  logic [23:0] record_trace [SLOTS];
  logic [2:0]  record_count [SLOTS];
  logic        record_clamp [SLOTS];
  logic        record_criterion [SLOTS];

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (detection_open | smooth_done | score_done),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (detection_open) begin
      record_tag[tail] <= open_tag;
    end
    if (smooth_done) begin
      record_exponent[solve_pointer] <= smooth_exponent;
      record_trace[solve_pointer] <= smooth_trace;
    end
    if (score_done) begin
      record_count[solve_pointer] <= recorded_count;
      record_clamp[solve_pointer] <= score_clamp;
      record_criterion[solve_pointer] <= score_criterion;
    end
  end

  assign solve_set = set_index[slot_index(solve_pointer)];
  assign stream_tag = record_tag[slot_index(head)];
  assign stream_count = {1'b0, record_count[slot_index(head)]};
  assign stream_exponent = {{2{record_exponent[slot_index(head)][5]}}, record_exponent[slot_index(head)]};
  assign stream_trace = record_trace[slot_index(head)];
  assign stream_clamp = record_clamp[slot_index(head)];
  assign stream_criterion = record_criterion[slot_index(head)];

endmodule
