// Snapshot ingest and framing, complex products and accumulate commands to the banks.
module mos_cmac
  import mos_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [127:0] snap_data,
  input  logic         snap_last,
  input  logic         hold,                 // no snapshot starts while set
  input  logic         slots_full_next,      // no slot for a first beat next cycle
  input  logic [3:0]   free_slot,            // slot that a first beat takes
  output logic         detection_open,
  output logic         detection_abort,
  output logic         detection_filled,
  output logic         event_framing,
  output logic         discarding,
  output logic         command_valid,
  output logic         command_first,
  output logic [2:0]   command_real_bank,
  output logic [8:0]   command_real_address,
  output logic [31:0]  command_real_data,
  output logic         command_imaginary_valid,
  output logic [2:0]   command_imaginary_bank,
  output logic [8:0]   command_imaginary_address,
  output logic [31:0]  command_imaginary_data
);

  // FRAMING
  logic [1:0] beat;
  logic [2:0] snapshot;
  logic       accept;
  logic       first_beat;
  logic       final_beat;
  logic       keep_beat;
  logic       snapshot_complete;

  assign accept = snap_valid & snap_ready;
  assign first_beat = (snapshot == 3'd0) & (beat == 2'd0);
  assign final_beat = (snapshot == 3'd7) & (beat == 2'd2);

  // A beat is kept unless it belongs to a detection already known to be bad.
  // The 24th beat without snap_last and a snap_last before the 24th beat
  // both end the detection here.
  assign keep_beat = accept & ~discarding & (snap_last == final_beat);
  assign snapshot_complete = keep_beat & (beat == 2'd2);
  assign detection_open = keep_beat & first_beat;
  assign detection_abort = accept & ~discarding & ~first_beat & (snap_last != final_beat);
  assign event_framing = accept & ~discarding & (snap_last != final_beat);

  logic [1:0] beat_next;
  logic [2:0] snapshot_next;
  logic       discarding_next;

  always_comb begin
    beat_next = beat;
    snapshot_next = snapshot;
    discarding_next = discarding;
    if (accept) begin
      if (discarding) begin
        discarding_next = ~snap_last;
      end else if (keep_beat && !final_beat) begin
        beat_next = (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        snapshot_next = (beat == 2'd2) ? snapshot + 3'd1 : snapshot;
      end else begin
        beat_next = 2'd0;
        snapshot_next = 3'd0;
        discarding_next = final_beat & ~snap_last;
      end
    end
  end

  // SNAPSHOT BUFFERS
  logic [31:0] buffer_channel [2][12];
  logic [1:0]  buffer_full;
  logic [2:0]  buffer_snapshot [2];
  logic [3:0]  buffer_slot [2];
  logic        fill_select;
  logic        process_select;
  logic [3:0]  detection_slot;
  logic [1:0]  full_next;
  logic        fill_select_next;
  logic        run_done;

  always_comb begin
    full_next = buffer_full;
    if (snapshot_complete) begin
      full_next[fill_select] = 1'b1;
    end
    if (run_done) begin
      full_next[process_select] = 1'b0;
    end
  end

  assign fill_select_next = fill_select ^ snapshot_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= 2'd0;
      snapshot <= 3'd0;
      discarding <= 1'b0;
      buffer_full <= 2'b00;
      fill_select <= 1'b0;
      snap_ready <= 1'b0;
      detection_slot <= 4'd0;
    end else begin
      beat <= beat_next;
      snapshot <= snapshot_next;
      discarding <= discarding_next;
      buffer_full <= full_next;
      fill_select <= fill_select_next;
      snap_ready <= discarding_next
                    | (~full_next[fill_select_next] & ~(beat_next == 2'd0 & snapshot_next == 3'd0 & slots_full_next));
      if (detection_open) begin
        detection_slot <= free_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep_beat) begin
      for (int lane = 0; lane < 4; lane++) begin
        buffer_channel[fill_select][{beat, 2'(lane)}] <= snap_data[32*lane +: 32];
      end
    end
    if (snapshot_complete) begin
      buffer_snapshot[fill_select] <= snapshot;
      buffer_slot[fill_select] <= detection_slot;
    end
  end

  // PRODUCT ORDER
  // Products go lag by lag, row by row, 68 a snapshot: lags of eight or more
  // are never used by the smoothing. The word map puts successive products
  // in alternate bank halves, so a bank sees an accumulate at most every
  // second cycle. Runs are either back to back or at least three cycles
  // apart, which keeps a read from landing in another accumulate's
  // write-back cycle.
  logic       running;
  logic [2:0] lag;
  logic [3:0] row;
  logic [1:0] quiet;
  logic       run_start;
  logic       last_product;
  logic       continue_run;

  assign last_product = (lag == 3'd7) & (row == 4'd4);
  assign run_done = running & last_product;
  assign continue_run = buffer_full[~process_select] & ~hold;
  assign run_start = ~running & buffer_full[process_select] & ~hold & (quiet == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lag <= 3'd0;
      row <= 4'd0;
      quiet <= 2'd3;
      process_select <= 1'b0;
    end else begin
      if (run_done) begin
        running <= continue_run;
        process_select <= ~process_select;
      end else if (run_start) begin
        running <= 1'b1;
      end
      if (running) begin
        quiet <= 2'd0;
      end else if (quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end
      if (running) begin
        if (row == 4'd11 - {1'b0, lag}) begin
          row <= 4'd0;
          lag <= last_product ? 3'd0 : lag + 3'd1;
        end else begin
          row <= row + 4'd1;
        end
      end
    end
  end

  // PIPELINE CLOCK
  logic pipeline_clk;
  logic operand_valid;
  logic product_valid;
  logic [2:0] filled_delay;

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (running | operand_valid | product_valid | command_valid | (|filled_delay)),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // OPERANDS
  logic [3:0]  column;
  logic [31:0] operand_row;
  logic [31:0] operand_column;
  logic        operand_first;
  logic        operand_diagonal;
  logic        operand_end;
  logic [2:0]  operand_real_bank;
  logic [2:0]  operand_imaginary_bank;
  logic [8:0]  operand_real_address;
  logic [8:0]  operand_imaginary_address;
  logic [8:0]  base;

  assign column = row + {1'b0, lag};
  assign base = slot_base(buffer_slot[process_select]);

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= running;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    operand_row <= buffer_channel[process_select][(row > 4'd11) ? 4'd11 : row];
    operand_column <= buffer_channel[process_select][(column > 4'd11) ? 4'd11 : column];
    operand_first <= buffer_snapshot[process_select] == 3'd0;
    operand_diagonal <= lag == 3'd0;
    operand_end <= last_product & (buffer_snapshot[process_select] == 3'd7);
    operand_real_bank <= covariance_bank(row, lag, 1'b0);
    operand_imaginary_bank <= covariance_bank(row, lag, 1'b1);
    operand_real_address <= base + 9'(covariance_offset(row, lag, 1'b0));
    operand_imaginary_address <= base + 9'(covariance_offset(row, lag, 1'b1));
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the second operand into a signed high
  // byte and an unsigned low byte, so a stage holds one 16x8 multiply.
  logic signed [15:0] row_i;
  logic signed [15:0] row_q;
  logic signed [15:0] column_i;
  logic signed [15:0] column_q;

  assign row_i = operand_row[15:0];
  assign row_q = operand_row[31:16];
  assign column_i = operand_column[15:0];
  assign column_q = operand_column[31:16];

  function automatic logic signed [23:0] times_low(input logic signed [15:0] a, input logic [7:0] b);
    logic signed [24:0] wide;
    wide = a * signed'({1'b0, b});
    return wide[23:0];
  endfunction

  function automatic logic signed [23:0] times_high(input logic signed [15:0] a, input logic signed [7:0] b);
    return a * b;
  endfunction

  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic               product_first;
  logic               product_diagonal;
  logic               product_end;
  logic [2:0]         product_real_bank;
  logic [2:0]         product_imaginary_bank;
  logic [8:0]         product_real_address;
  logic [8:0]         product_imaginary_address;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    ii_high <= times_high(row_i, column_i[15:8]);
    ii_low <= times_low(row_i, column_i[7:0]);
    qq_high <= times_high(row_q, column_q[15:8]);
    qq_low <= times_low(row_q, column_q[7:0]);
    qi_high <= times_high(row_q, column_i[15:8]);
    qi_low <= times_low(row_q, column_i[7:0]);
    iq_high <= times_high(row_i, column_q[15:8]);
    iq_low <= times_low(row_i, column_q[7:0]);
    product_first <= operand_first;
    product_diagonal <= operand_diagonal;
    product_end <= operand_end;
    product_real_bank <= operand_real_bank;
    product_imaginary_bank <= operand_imaginary_bank;
    product_real_address <= operand_real_address;
    product_imaginary_address <= operand_imaginary_address;
  end

  // ROUNDED SUMS
  // rnd(v, 4) of a 33-bit sum fits 29 bits; the command carries it sign-extended.
  logic signed [33:0] real_sum;
  logic signed [33:0] imaginary_sum;
  logic               command_end;

  assign real_sum = ((34'(ii_high) + 34'(qq_high)) <<< 8) + 34'(ii_low) + 34'(qq_low) + 34'sd8;
  assign imaginary_sum = ((34'(qi_high) - 34'(iq_high)) <<< 8) + 34'(qi_low) - 34'(iq_low) + 34'sd8;

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_imaginary_valid <= 1'b0;
      command_end <= 1'b0;
      filled_delay <= 3'd0;
    end else begin
      command_valid <= product_valid;
      command_imaginary_valid <= product_valid & ~product_diagonal;
      command_end <= product_valid & product_end;
      filled_delay <= {filled_delay[1:0], command_end};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    command_real_data <= 32'(real_sum >>> 4);
    command_imaginary_data <= 32'(imaginary_sum >>> 4);
    command_first <= product_first;
    command_real_bank <= product_real_bank;
    command_imaginary_bank <= product_imaginary_bank;
    command_real_address <= product_real_address;
    command_imaginary_address <= product_imaginary_address;
  end

  // The last accumulate of a detection is written five cycles after its
  // command; the slot is reported filled only then, so that no smoothing
  // read can overtake it.
  assign detection_filled = filled_delay[2];

endmodule
