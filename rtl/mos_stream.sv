// Result streamer: header, eigenvalue and eigenvector beats of each scored slot in order.
module mos_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        slot_valid,
  input  logic [3:0]  slot,
  input  logic [15:0] slot_tag,
  input  logic [3:0]  slot_count,
  input  logic [7:0]  slot_exponent,
  input  logic [23:0] slot_trace,
  input  logic        slot_clamp,
  input  logic        slot_criterion,
  output logic        slot_done,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [3:0]  read_slot,
  output logic [6:0]  read_index,
  input  logic        read_data_valid,
  input  logic [23:0] read_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last
);

  localparam int DEPTH = 8;  // words of the answer buffer

  // CLOCK GATE
  logic busy;
  logic gate_enable;
  logic stream_clk;

  assign gate_enable = busy | slot_valid;

  mos_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (stream_clk)
  );

  // RESULT CONTROL
  // A new result waits for the cycle after slot_done, when the slot record
  // has moved on to the next slot.
  logic       start;
  logic       beat_taken;
  logic       last_taken;
  logic [5:0] last_beat;
  logic [5:0] beat_number;
  logic [7:0] sequence_number;

  assign start = slot_valid & ~busy & ~slot_done;
  assign beat_taken = res_valid & res_ready;
  assign last_taken = beat_taken & res_last;
  assign last_beat = 6'd4 + {1'b0, slot_count[2:0], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot_done <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (last_taken) begin
        busy <= 1'b0;
      end
      slot_done <= last_taken;
      if (last_taken) begin
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  // WORD REQUESTS
  // Words already asked for, in flight or buffered are counted in reserved,
  // and a request is raised only while the buffer has room for its answer,
  // so answers never wait.
  logic [3:0] reserved;
  logic       request_pending;
  logic [6:0] request_index;
  logic [6:0] request_last;
  logic       request_free;
  logic       issue;
  logic       pop;

  assign request_last = {1'b0, slot_count[2:0], 3'b111};
  assign request_free = ~read_valid | read_ready;
  assign issue = busy & request_pending & request_free & (reserved != 4'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_index <= 7'd0;
      read_valid <= 1'b0;
      read_slot <= 4'd0;
      read_index <= 7'd0;
      reserved <= 4'd0;
    end else begin
      if (start) begin
        request_pending <= 1'b1;
        request_index <= 7'd0;
      end else if (issue) begin
        request_pending <= request_index != request_last;
        request_index <= request_index + 7'd1;
      end
      if (issue) begin
        read_valid <= 1'b1;
        read_slot <= slot;
        read_index <= request_index;
      end else if (request_free) begin
        read_valid <= 1'b0;
      end
      reserved <= reserved + 4'(issue) - (pop ? 4'd2 : 4'd0);
    end
  end

  // ANSWER BUFFER
  // Results have an even number of words, so every beat's pair starts at an
  // even entry.
  logic [DEPTH-1:0][23:0] buffer;
  logic [2:0]             write_pointer;
  logic [1:0]             pair_pointer;
  logic [3:0]             buffered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      pair_pointer <= 2'd0;
      buffered <= 4'd0;
    end else begin
      if (read_data_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        pair_pointer <= pair_pointer + 2'd1;
      end
      buffered <= buffered + 4'(read_data_valid) - (pop ? 4'd2 : 4'd0);
    end
  end

  always_ff @(posedge stream_clk) begin
    if (read_data_valid) begin
      buffer[write_pointer] <= read_data;
    end
  end

  // OUTPUT BEATS
  logic [63:0] header;
  logic [23:0] low_word;
  logic [23:0] high_word;
  logic        beat_free;

  assign header = {sequence_number, slot_trace, 2'b00, slot_criterion, slot_clamp, slot_exponent,
                   slot_count, slot_tag};
  assign low_word = buffer[{pair_pointer, 1'b0}];
  assign high_word = buffer[{pair_pointer, 1'b1}];
  assign beat_free = ~res_valid | res_ready;
  assign pop = busy & beat_free & (buffered >= 4'd2) & (beat_number <= last_beat) & (beat_number != 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      beat_number <= 6'd0;
    end else begin
      if (start) begin
        res_valid <= 1'b1;
        res_last <= 1'b0;
        beat_number <= 6'd1;
      end else if (pop) begin
        res_valid <= 1'b1;
        res_last <= beat_number == last_beat;
        beat_number <= beat_number + 6'd1;
      end else if (beat_taken) begin
        res_valid <= 1'b0;
        res_last <= 1'b0;
      end
      if (last_taken) begin
        beat_number <= 6'd0;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (start) begin
      res_data <= header;
    end else if (pop) begin
      res_data <= {{8{high_word[23]}}, high_word, {8{low_word[23]}}, low_word};
    end
  end

  // CHECKS
  // Before the first reset the pin can be high over registers that no reset
  // has reached, so a check passes while its own operands are unknown.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($isunknown({read_data_valid, busy}) || !read_data_valid || busy);
      assert ($isunknown({buffered, read_data_valid}) || buffered + 4'(read_data_valid) <= 4'(DEPTH));
      assert ($isunknown({start, res_valid}) || !start || !res_valid);
    end
  end

endmodule
