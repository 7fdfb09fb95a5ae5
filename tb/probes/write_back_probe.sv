module write_back_probe
  import mos_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                write_grant,     // the arbiter's grant of an eigensolver result word
  input  logic [6:0]          write_index,
  input  logic [3:0]          write_slot,
  input  logic [BANKS-1:0]    bank_valid,
  input  logic [BANKS*2-1:0]  bank_kind,
  input  logic [3:0]          stream_slot,
  input  logic                res_valid,
  input  logic                res_ready,
  input  logic                res_last,
  input  logic [63:0]         res_data
);

  typedef struct {
    longint first;
    longint eighth;
    longint last;
    int     slot;
  } write_back_t;

  int          words = 72;
  longint      cycle = 0;
  write_back_t pending [$];
  write_back_t current;
  int          current_words = 0;
  bit          previous_grant = 1'b0;
  int          previous_bank = 0;
  bit          in_result = 1'b0;
  bit          previous_res_valid = 1'b0;
  int          write_backs = 0;
  int          headers = 0;
  int          detections = 0;
  int          first_min = 0;
  int          first_max = 0;
  int          last_min = 0;
  int          last_max = 0;

  initial void'($value$plusargs("write_back_words=%d", words));

  function automatic int kind_of(input int bank);
    return int'(bank_kind[2*bank +: 2]);
  endfunction

  // Every value is the one just before an edge, and edges are numbered as the bench numbers them,
  // so a distance here compares with the bench's write-back lead.
  always @(posedge clk) begin
    cycle++;

    if (core_rst_n !== 1'b1) begin
      pending.delete();
      current_words = 0;
      previous_grant = 1'b0;
      in_result = 1'b0;
      previous_res_valid = 1'b0;
    end else begin

      // BANK COMMAND BEHIND EACH GRANT
      if (previous_grant && !(bank_valid[previous_bank] === 1'b1 && kind_of(previous_bank) == int'(KIND_WRITE))) begin
        $error("write_back: grant at cycle %0d did not reach bank %0d as a write", cycle - 1, previous_bank);
      end
      previous_grant = (write_grant === 1'b1);
      if (previous_grant) previous_bank = int'(result_bank(write_index));

      // RESULT WORDS
      if (write_grant === 1'b1) begin
        if (int'(write_index) != current_words) begin
          $error("write_back: word %0d granted at cycle %0d, expected word %0d of %0d", write_index, cycle,
                 current_words, words);
          current_words = 0;
        end
        if (int'(write_index) == current_words) begin
          if (current_words == 0) begin
            current.first = cycle;
            current.slot = int'(write_slot);
          end
          if (current_words == 7) current.eighth = cycle;
          current_words++;
          if (current_words == words) begin
            current.last = cycle;
            pending.push_back(current);
            write_backs++;
            current_words = 0;
          end
        end
      end

      // RESULT HEADER
      if (res_valid === 1'b1 && !in_result) begin
        int first_distance;
        int last_distance;
        in_result = 1'b1;
        headers++;
        if (previous_res_valid) $error("write_back: header at cycle %0d without a rise of res_valid", cycle);
        if (pending.size() == 0) begin
          $error("write_back: header at cycle %0d (tag %h) with no write-back before it", cycle, res_data[15:0]);
        end else if (pending[0].slot != int'(stream_slot)) begin
          $error("write_back: header at cycle %0d streams slot %0d, oldest write-back was slot %0d", cycle,
                 stream_slot, pending[0].slot);
          void'(pending.pop_front());
        end else begin
          write_back_t done;
          done = pending.pop_front();
          first_distance = int'(cycle - done.first);
          last_distance = int'(cycle - done.last);
          detections++;
          $display("write_back detection %0d tag %h slot %0d: words at cycles %0d to %0d, eighth at %0d, header at %0d",
                   detections, res_data[15:0], done.slot, done.first, done.last, done.eighth, cycle);
          $display("write_back_first_to_header %0d", first_distance);
          $display("write_back_last_to_header %0d", last_distance);
          $display("write_back_eighth_to_header %0d", int'(cycle - done.eighth));
          if (detections == 1 || first_distance < first_min) first_min = first_distance;
          if (detections == 1 || first_distance > first_max) first_max = first_distance;
          if (detections == 1 || last_distance < last_min) last_min = last_distance;
          if (detections == 1 || last_distance > last_max) last_max = last_distance;
        end
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1) in_result = 1'b0;
      previous_res_valid = (res_valid === 1'b1);
    end
  end

  // SUMMARY
  final begin
    if (write_backs == 0) $error("write_back: no write-back of %0d result words seen", words);
    if (headers == 0) $error("write_back: no result header seen");
    if (detections == 0) begin
      $error("write_back: no detection with both a write-back and a header");
    end else begin
      $display("write_back_summary detections %0d first_to_header min %0d max %0d last_to_header min %0d max %0d",
               detections, first_min, first_max, last_min, last_max);
    end
    if (pending.size() != 0) $error("write_back: %0d write-backs never reached a header", pending.size());
  end

endmodule

bind mos write_back_probe u_write_back_probe (
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .write_grant (u_arbiter.write_grant),
  .write_index (result_index),
  .write_slot  (solve_slot),
  .bank_valid  (bank_valid),
  .bank_kind   (bank_kind),
  .stream_slot (stream_slot),
  .res_valid   (res_valid),
  .res_ready   (res_ready),
  .res_last    (res_last),
  .res_data    (res_data)
);
