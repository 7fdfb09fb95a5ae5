// Unit testbench of the result streamer with a fixed-latency memory side.
`timescale 1ns/1ps

module mos_stream_tb;

  localparam realtime PERIOD = 13.333;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        slot_valid = 1'b0;
  logic [3:0]  slot = '0;
  logic [15:0] slot_tag = '0;
  logic [3:0]  slot_count = '0;
  logic [7:0]  slot_exponent = '0;
  logic [23:0] slot_trace = '0;
  logic        slot_clamp = 1'b0;
  logic        slot_criterion = 1'b0;
  logic        slot_done;
  logic        read_valid;
  logic        read_ready = 1'b0;
  logic [3:0]  read_slot;
  logic [6:0]  read_index;
  logic        read_data_valid = 1'b0;
  logic [23:0] read_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic        res_last;

  mos_stream dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .slot_tag        (slot_tag),
    .slot_count      (slot_count),
    .slot_exponent   (slot_exponent),
    .slot_trace      (slot_trace),
    .slot_clamp      (slot_clamp),
    .slot_criterion  (slot_criterion),
    .slot_done       (slot_done),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
    end
  endtask

  // Memory contents: a fixed mix of slot and index, sign bit included
  function automatic logic [23:0] memory_word(input logic [3:0] slot_number, input logic [6:0] index);
    logic [31:0] mixed;
    mixed = {21'd0, slot_number, index} * 32'h9E3779B1;
    return mixed[31:8];
  endfunction

  // MEMORY SIDE
  // Requests are taken when read_ready is high and answered, in order, a fixed
  // number of cycles later.
  int          latency = 3;
  int          ready_percent = 70;
  logic [23:0] pipe_data [64];
  bit          pipe_valid [64];
  int          requests_taken = 0;

  always @(posedge clk) begin
    logic [23:0] word;
    bit          taken;
    taken = rst_n && read_valid && read_ready;
    word = memory_word(read_slot, read_index);
    #1;
    for (int i = 63; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i - 1];
      pipe_data[i] = pipe_data[i - 1];
    end
    pipe_valid[0] = taken;
    pipe_data[0] = word;
    if (taken) begin
      requests_taken++;
    end
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        pipe_valid[i] = 1'b0;
      end
    end
    read_data_valid = pipe_valid[latency - 1];
    read_data = pipe_valid[latency - 1] ? pipe_data[latency - 1] : 24'($urandom);
    read_ready = ($urandom_range(99) < ready_percent);
  end

  // SLOT SOURCE
  typedef struct {
    logic [3:0]  slot;
    logic [15:0] tag;
    logic [3:0]  count;
    logic [7:0]  exponent;
    logic [23:0] trace;
    logic        clamp;
    logic        criterion;
  } record_t;

  record_t records [$];
  record_t expected_records [$];
  int      results_done = 0;
  int      slot_done_pulses = 0;

  task automatic present(input record_t record);
    slot = record.slot;
    slot_tag = record.tag;
    slot_count = record.count;
    slot_exponent = record.exponent;
    slot_trace = record.trace;
    slot_clamp = record.clamp;
    slot_criterion = record.criterion;
  endtask

  // The slot record stays through the slot_done cycle and moves on at the
  // edge that ends it, as the slot store does.
  bit source_on = 1'b0;
  bit source_eager = 1'b0;
  bit retire = 1'b0;

  always @(posedge clk) begin
    #1;
    if (!rst_n) begin
      slot_valid = 1'b0;
      retire = 1'b0;
    end else if (retire) begin
      retire = 1'b0;
      void'(records.pop_front());
      slot_valid = 1'b0;
      present('{slot: 4'($urandom), tag: 16'($urandom), count: 4'($urandom), exponent: 8'($urandom),
                trace: 24'($urandom), clamp: 1'($urandom), criterion: 1'($urandom)});
    end
    if (rst_n && slot_done) begin
      check(slot_valid, "slot_done without a slot");
      slot_done_pulses++;
      retire = 1'b1;
    end
    if (rst_n && !retire && source_on && !slot_valid && records.size() != 0 && (source_eager || $urandom_range(3) != 0)) begin
      slot_valid = 1'b1;
      present(records[0]);
    end
  end

  // RESULT CHECKER
  int          stall_percent = 30;
  bit          long_stalls = 1'b0;
  int          beat = 0;
  int          sequence_expected = 0;
  logic [63:0] held_data;
  bit          held = 1'b0;
  int          done_expected_at = -1;
  int          cycle = 0;
  int          beats_total = 0;

  function automatic logic [63:0] expected_beat(input record_t record, input int number, input int sequence_value);
    logic [23:0] low;
    logic [23:0] high;
    if (number == 0) begin
      return {8'(sequence_value), record.trace, 2'b00, record.criterion, record.clamp, record.exponent,
              record.count, record.tag};
    end
    low = memory_word(record.slot, 7'(2 * (number - 1)));
    high = memory_word(record.slot, 7'(2 * (number - 1) + 1));
    return {{8{high[23]}}, high, {8{low[23]}}, low};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      beat = 0;
      held = 1'b0;
      done_expected_at = -1;
    end else begin
      check(slot_done == (cycle == done_expected_at), "slot_done not in the cycle after the last beat");
      if (res_valid) begin
        if (held) begin
          check(res_data == held_data, "res_data changed before it was taken");
        end
        if (records.size() == 0) begin
          check(1'b0, "beat with no slot");
        end else begin
          record_t record;
          int      beats;
          record = records[0];
          beats = 5 + 4 * int'(record.count[2:0]);
          check(res_data == expected_beat(record, beat, sequence_expected),
                $sformatf("beat %0d of result %0d is %016x, expected %016x", beat, results_done, res_data,
                          expected_beat(record, beat, sequence_expected)));
          check(res_last == (beat == beats - 1), $sformatf("res_last %0d on beat %0d of %0d", res_last, beat, beats));
          if (res_ready) begin
            beats_total++;
            beat++;
            held = 1'b0;
            if (res_last) begin
              beat = 0;
              results_done++;
              sequence_expected = (sequence_expected + 1) % 256;
              done_expected_at = cycle + 1;
            end
          end else begin
            held = 1'b1;
            held_data = res_data;
          end
        end
      end else begin
        check(!held, "res_valid dropped before the beat was taken");
      end
    end
    #1;
    res_ready = ($urandom_range(99) >= stall_percent) && !(long_stalls && (cycle / 40) % 3 == 0);
  end

  task automatic add_records(input int number);
    for (int i = 0; i < number; i++) begin
      record_t record;
      record.slot = 4'($urandom_range(11));
      record.tag = 16'($urandom);
      record.count = 4'($urandom_range(7));
      record.exponent = 8'($urandom);
      record.trace = 24'($urandom);
      record.clamp = 1'($urandom);
      record.criterion = 1'($urandom);
      records.push_back(record);
    end
  endtask

  task automatic drain();
    int guard = 0;
    while (records.size() != 0 && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(records.size() == 0, "results stopped coming");
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
    sequence_expected = 0;
  endtask

  initial begin
    int latencies [6] = '{1, 2, 4, 7, 12, 30};
    int best_cycles;
    repeat (3) @(posedge clk);
    #2;
    check(!$isunknown({slot_done, read_valid, read_slot, read_index, res_valid, res_last}),
          "control output unknown in reset");
    rst_n = 1'b1;
    source_on = 1'b1;
    foreach (latencies[i]) begin
      // the latency changes only in reset, with nothing in flight
      @(posedge clk);
      #2;
      rst_n = 1'b0;
      latency = latencies[i];
      repeat (3) @(posedge clk);
      #2;
      rst_n = 1'b1;
      sequence_expected = 0;
      ready_percent = 60 + 8 * i;
      stall_percent = (i % 3) * 20;
      long_stalls = (i >= 3);
      add_records(40);
      drain();
      // a reset in the middle of a result: the rest of it is dropped
      add_records(3);
      wait (beat == 3);
      @(posedge clk);
      #2;
      rst_n = 1'b0;
      records.delete(0);
      repeat (8) @(posedge clk);
      #2;
      rst_n = 1'b1;
      sequence_expected = 0;
      drain();
    end
    // rate with a ready receiver and memory: ten results of three vectors
    // (17 beats, 32 words) back to back
    ready_percent = 100;
    stall_percent = 0;
    long_stalls = 1'b0;
    source_eager = 1'b1;
    for (int rate_latency = 1; rate_latency <= 10; rate_latency++) begin
      int start_cycle;
      int beats_before;
      @(posedge clk);
      #2;
      rst_n = 1'b0;
      latency = rate_latency;
      repeat (3) @(posedge clk);
      #2;
      rst_n = 1'b1;
      sequence_expected = 0;
      for (int i = 0; i < 10; i++) begin
        record_t record;
        record.slot = 4'(i);
        record.tag = 16'(i);
        record.count = 4'd3;
        record.exponent = 8'd0;
        record.trace = 24'd0;
        record.clamp = 1'b0;
        record.criterion = 1'b0;
        records.push_back(record);
      end
      start_cycle = cycle;
      beats_before = beats_total;
      drain();
      $display("rate at latency %0d: %0d beats in %0d cycles", rate_latency, beats_total - beats_before,
               cycle - start_cycle);
      // one word a cycle plus 6 cycles and the latency between results
      if (rate_latency <= 4) begin
        check(cycle - start_cycle <= 10 * (32 + 6 + rate_latency) + 1, "streamer slower than one word a cycle");
      end
    end
    repeat (10) @(posedge clk);
    check(slot_done_pulses == results_done, $sformatf("%0d slot_done pulses for %0d results", slot_done_pulses, results_done));
    $display("results %0d, beats %0d, requests %0d, checks %0d, errors %0d", results_done, beats_total, requests_taken,
             checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
