// Unit testbench of the detection slots: order, records, set use and the full flag.
`timescale 1ns/1ps

module mos_slots_tb;
  import mos_pkg::*;

  localparam realtime HALF = 6.6665;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(HALF) clk = ~clk;

  logic        detection_open = 1'b0;
  logic [15:0] open_tag = '0;
  logic        open_set = 1'b0;
  logic        detection_abort = 1'b0;
  logic        detection_filled = 1'b0;
  logic [3:0]  free_slot;
  logic        slots_full_next;
  logic        smooth_start;
  logic [3:0]  solve_slot;
  logic        solve_set;
  logic        smooth_done = 1'b0;
  logic [5:0]  smooth_exponent = '0;
  logic [23:0] smooth_trace = '0;
  logic        results_done = 1'b0;
  logic        score_done = 1'b0;
  logic [2:0]  score_count = '0;
  logic        score_clamp = 1'b0;
  logic        score_criterion = 1'b0;
  logic        stream_valid;
  logic [3:0]  stream_slot;
  logic [15:0] stream_tag;
  logic [3:0]  stream_count;
  logic [7:0]  stream_exponent;
  logic [23:0] stream_trace;
  logic        stream_clamp;
  logic        stream_criterion;
  logic        stream_done = 1'b0;
  logic [3:0]  slots_in_use;
  logic [1:0]  set_in_use;

  mos_slots u_slots (.*, .test_mode(1'b0));

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
    detection_open = 1'b0;
    detection_abort = 1'b0;
    detection_filled = 1'b0;
    smooth_done = 1'b0;
    results_done = 1'b0;
    score_done = 1'b0;
    stream_done = 1'b0;
  endtask

  task automatic open_detection(input logic [15:0] tag, input logic set);
    detection_open = 1'b1;
    open_tag = tag;
    open_set = set;
    tick();
  endtask

  // Solves the oldest waiting slot: smoothing, results and score in the
  // order the units give them.
  task automatic solve_detection(input logic [5:0] exponent, input logic [23:0] trace, input logic [2:0] count);
    int guard;
    guard = 0;
    while (!smooth_start && guard < 10) begin
      tick();
      guard++;
    end
    check(smooth_start, $sformatf("smoothing did not start: waiting %0d solving %b", u_slots.waiting, u_slots.solving));
    tick();
    check(!smooth_start, "start lasted more than a cycle");
    smooth_done = 1'b1;
    smooth_exponent = exponent;
    smooth_trace = trace;
    tick();
    score_done = 1'b1;
    score_count = count;
    score_clamp = count[0];
    score_criterion = count[1];
    tick();
    check(!smooth_start, "next smoothing started before the results were written");
    results_done = 1'b1;
    tick();
    tick();
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    tick();
    check(slots_in_use == 0 && !stream_valid && !smooth_start && set_in_use == 2'b00, "idle after reset");

    // ONE DETECTION THROUGH EVERY STATE
    open_detection(16'hA001, 1'b1);
    check(slots_in_use == 1 && set_in_use == 2'b10, "open takes a slot and its set");
    detection_filled = 1'b1;
    tick();
    solve_detection(6'h3F, 24'h123456, 3'd5);
    check(set_in_use == 2'b00, "set released when scored");
    check(stream_valid && stream_slot == 0 && stream_tag == 16'hA001 && stream_exponent == 8'hFF
          && stream_trace == 24'h123456 && stream_count == 4'd5 && stream_clamp && !stream_criterion,
          "record at the streamer");
    stream_done = 1'b1;
    tick();
    check(!stream_valid && slots_in_use == 0, "slot freed");

    // ABORT RETURNS THE NEWEST SLOT
    open_detection(16'hB001, 1'b0);
    check(free_slot == 2, "tail moves");
    detection_abort = 1'b1;
    tick();
    check(free_slot == 1 && slots_in_use == 0 && set_in_use == 2'b00, "abort frees the slot");

    // FILL ALL TWELVE, WRAP AND THE FULL FLAG
    for (int number = 0; number < SLOTS; number++) begin
      detection_open = 1'b1;
      open_tag = 16'hC000 + 16'(number);
      open_set = number[0];
      #1;
      check(slots_full_next == (number == SLOTS - 1), $sformatf("full flag at open %0d", number));
      tick();
    end
    check(slots_in_use == 12 && set_in_use == 2'b11, "twelve in use");
    #1;
    check(slots_full_next, "full with no slot freed");
    for (int number = 0; number < SLOTS; number++) begin
      detection_filled = 1'b1;
      tick();
      check(slots_in_use == 12, "slots stay in use until streamed");
      check(solve_slot == 4'((1 + number) % SLOTS), "solve order");
      check(solve_set == number[0], "solve set");
      solve_detection(6'(number), 24'(number), 3'(number));
    end
    for (int number = 0; number < SLOTS; number++) begin
      check(stream_valid && stream_tag == 16'hC000 + 16'(number) && stream_trace == 24'(number)
            && stream_count == 4'(number % 8), $sformatf("stream record %0d", number));
      stream_done = 1'b1;
      #1;
      check(!slots_full_next, "a freed slot clears the full flag");
      tick();
    end
    check(slots_in_use == 0 && !stream_valid, "empty at the end");

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end

endmodule
