// Forward-backward smoothing, unitary transform and normalisation of one slot's covariance.
module mos_smooth
  import mos_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       start,
  input  logic [3:0]                 slot,
  output logic                       busy,
  output logic                       read_valid,
  input  logic                       read_ready,
  output logic [BANKS-1:0]           read_mask,
  output logic [BANKS*9-1:0]         read_address,
  output logic [SMOOTH_TAG_BITS-1:0] read_tag,
  input  logic                       answer_valid,
  input  logic [SMOOTH_TAG_BITS-1:0] answer_tag,
  input  logic [BANKS*32-1:0]        answer_words,
  output logic                       load_valid,
  input  logic                       load_ready,
  output logic [23:0]                load_data,
  output logic                       load_last,
  output logic                       done,
  output logic signed [5:0]          exponent,
  output logic [23:0]                trace
);

  localparam int DEPTH = 4;

  // CLOCK GATE
  logic smooth_clk;

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | busy),
    .test_mode (test_mode),
    .gated_clk (smooth_clk)
  );

  // SCHEDULE
  logic [7:0]  step;
  logic        issuing;
  logic [11:0] entry;
  logic [8:0]  base;
  logic        request_valid;
  logic        request_opens;
  logic [2:0]  outstanding;
  logic        fill;
  logic        grant;
  logic        credit;
  logic        pop;
  logic        entry_granted;

  assign credit = ~request_opens | (outstanding != 3'(DEPTH));
  assign read_valid = request_valid & credit;
  assign grant = read_valid & read_ready;
  assign fill = issuing & (~request_valid | grant);
  assign pop = load_valid & load_ready;
  assign entry_granted = grant & read_tag[3] & ~read_tag[2];

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 8'd0;
      issuing <= 1'b0;
      request_valid <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        step <= 8'd0;
      end else if (pop && load_last) begin
        busy <= 1'b0;
      end
      if (fill) begin
        step <= step + 8'd1;
        issuing <= step != 8'(SMOOTH_STEPS - 1);
        request_valid <= 1'b1;
      end else if (grant) begin
        request_valid <= 1'b0;
      end
      outstanding <= outstanding + 3'(entry_granted) - 3'(pop);
    end
  end

  // The schedule word of the step being prepared is registered a cycle ahead.
  logic [7:0] upcoming;

  assign upcoming = start ? 8'd0 : step + 8'd1;

  always_ff @(posedge smooth_clk) begin
    if (start || fill) begin
      entry <= SMOOTH_SCHEDULE[(upcoming > 8'(SMOOTH_STEPS - 1)) ? 8'(SMOOTH_STEPS - 1) : upcoming];
    end
    if (start) begin
      base <= slot_base(slot);
    end
  end

  // READ REQUEST
  // The five words of F[a][b] are C[a+m][b+m] for m = 0 to 4, on one
  // diagonal and so in five banks; the sixth bank is left to the streamer.
  logic [2:0] entry_a;
  logic [2:0] entry_b;
  logic       entry_part;
  logic [2:0] lag;
  logic [2:0] first_bank;
  logic [6:0] request_tag;

  assign entry_a = entry[5:3];
  assign entry_b = entry[2:0];
  assign entry_part = entry[6];
  assign lag = entry_b - entry_a;
  assign first_bank = covariance_bank({1'b0, entry_a}, lag, entry_part);
  assign read_tag = {read_mask, request_tag};

  always_ff @(posedge smooth_clk) begin
    if (fill) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [3:0] distance;
        logic [3:0] row;
        distance = 4'(bank) + 4'd6 - {1'b0, first_bank};
        distance = (distance >= 4'd6) ? distance - 4'd6 : distance;
        row = {1'b0, entry_a} + distance;
        read_mask[bank] <= distance != 4'd5;
        read_address[9*bank +: 9] <= base + 9'(covariance_offset(row, lag, entry_part));
      end
      request_tag <= {entry[7], entry[8], entry[9], entry[10], step < 8'(TRACE_STEPS), entry[11],
                   step == 8'(SMOOTH_STEPS - 1)};
      request_opens <= entry[9] & (step >= 8'(TRACE_STEPS));
    end
  end

  // FORWARD-SUM PART
  // The five words are summed in two halves here and the halves joined in
  // the accumulate, to keep one carry-propagate add in each stage.
  logic               part_valid;
  logic signed [33:0] part_low;
  logic signed [33:0] part_high;
  logic               part_negative;
  logic               part_double;
  logic               part_first;
  logic               part_last;
  logic               part_trace;
  logic               part_diagonal;
  logic               part_final;
  logic signed [33:0] answer_low;
  logic signed [33:0] answer_high;

  always_comb begin
    answer_low = '0;
    answer_high = '0;
    for (int bank = 0; bank < BANKS / 2; bank++) begin
      if (answer_tag[7 + bank]) begin
        answer_low = answer_low + 34'(signed'(answer_words[32*bank +: 32]));
      end
      if (answer_tag[7 + BANKS / 2 + bank]) begin
        answer_high = answer_high + 34'(signed'(answer_words[32*(bank + BANKS / 2) +: 32]));
      end
    end
  end

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= answer_valid;
    end
  end

  always_ff @(posedge smooth_clk) begin
    part_low <= answer_low;
    part_high <= answer_high;
    {part_negative, part_double, part_first, part_last, part_trace, part_diagonal, part_final} <= answer_tag[6:0];
  end

  // ACCUMULATE
  // T is twice the accumulated sum. Any 32-bit bank contents keep it within
  // 38 bits. A negative coefficient inverts both halves and adds two.
  logic signed [37:0] accumulator;
  logic signed [37:0] trace_sum;
  logic signed [37:0] term_low;
  logic signed [37:0] term_high;
  logic signed [37:0] accumulator_next;
  logic               entry_valid;
  logic               entry_diagonal;
  logic               entry_final;
  logic               trace_complete;

  always_comb begin
    term_low = part_double ? 38'(part_low) <<< 1 : 38'(part_low);
    term_high = part_double ? 38'(part_high) <<< 1 : 38'(part_high);
    if (part_negative) begin
      term_low = ~term_low;
      term_high = ~term_high;
    end
    accumulator_next = (part_first ? 38'sd0 : accumulator) + term_low + term_high
                       + (part_negative ? 38'sd2 : 38'sd0);
  end

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      trace_complete <= 1'b0;
    end else begin
      entry_valid <= part_valid & part_last & ~part_trace;
      trace_complete <= part_valid & part_last & part_trace;
    end
  end

  always_ff @(posedge smooth_clk) begin
    if (part_valid && part_trace) begin
      trace_sum <= (part_first ? 38'sd0 : trace_sum) + 38'(part_low) + 38'(part_high);
    end
    if (part_valid && !part_trace) begin
      accumulator <= accumulator_next;
    end
    entry_diagonal <= part_diagonal;
    entry_final <= part_final;
  end

  // EXPONENT
  // The trace of T is four times the sum of the diagonal parts, so its bit
  // length is two more than that of the trace sum.
  logic [5:0] length;
  logic [5:0] shift;

  always_comb begin
    length = 6'd0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (trace_sum[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge smooth_clk) begin
    if (trace_complete) begin
      if (trace_sum > 38'sd0) begin
        exponent <= 6'(length) - 6'd20;
        shift <= length - 6'd1;
      end else begin
        exponent <= 6'd0;
        shift <= 6'd19;
      end
    end
  end

  // NORMALISE
  // With T = 2 acc, rnd(T, e) for e > 0 and T << -e otherwise are both the
  // upper 24 bits of (W + 1), W being the low 25 bits of acc * 2^(2 - e).
  logic        window_valid;
  logic [24:0] window;
  logic        window_diagonal;
  logic        window_final;
  logic [58:0] shifted;
  logic [24:0] rounded;

  assign shifted = 59'(signed'({accumulator, 21'd0}) >>> shift);
  assign rounded = window + 25'd1;

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      window_valid <= entry_valid;
      done <= window_valid & window_final;
    end
  end

  always_ff @(posedge smooth_clk) begin
    window <= shifted[24:0];
    window_diagonal <= entry_diagonal;
    window_final <= entry_final;
    if (start) begin
      trace <= 24'd0;
    end else if (window_valid && window_diagonal) begin
      trace <= trace + rounded[24:1];
    end
  end

  // LOAD QUEUE
  logic [23:0] queue_data [DEPTH];
  logic        queue_last [DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  assign load_valid = queue_count != 3'd0;
  assign load_data = queue_data[queue_read];
  assign load_last = queue_last[queue_read];

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(window_valid);
      queue_read <= queue_read + 2'(pop);
      queue_count <= queue_count + 3'(window_valid) - 3'(pop);
    end
  end

  always_ff @(posedge smooth_clk) begin
    if (window_valid) begin
      queue_data[queue_write] <= rounded[24:1];
      queue_last[queue_write] <= window_final;
    end
  end

endmodule
