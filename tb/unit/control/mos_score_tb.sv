// Unit testbench of the scoring unit against vectors from the Python scoring.
`timescale 1ns/1ps

module mos_score_tb;

  localparam realtime PERIOD = 13.333;
  localparam int WORDS = 29;
  localparam int MAX_CASES = 2000;
  localparam int LATENCY_BUDGET = 155;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            test_mode = 1'b0;
  logic            eig_valid = 1'b0;
  logic [23:0]     eig_data = '0;
  logic [23:0]     trace = '0;
  logic            criterion = 1'b0;
  logic [4:0]      floor_shift = '0;
  logic [8*32-1:0] offsets = '0;
  logic            done;
  logic [3:0]      count;
  logic            clamp;

  mos_score dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .eig_valid   (eig_valid),
    .eig_data    (eig_data),
    .trace       (trace),
    .criterion   (criterion),
    .floor_shift (floor_shift),
    .offsets     (offsets),
    .done        (done),
    .count       (count),
    .clamp       (clamp)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  logic [35:0] vectors [1 + WORDS * MAX_CASES];
  int          cases = 0;
  int          errors = 0;
  int          checks = 0;
  int          scores_checked = 0;
  int          worst_latency = 0;
  int          current = 0;
  bit          scoring_case = 1'b0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0.3f ns, case %0d: %s", $realtime, current, message);
      end
    end
  endtask

  function automatic logic [35:0] word(input int case_index, input int position);
    return vectors[1 + case_index * WORDS + position];
  endfunction

  // Every score leaving the offset adder is compared with the Python one.
  always @(posedge clk) begin
    if (rst_n && scoring_case && dut.score_valid) begin
      logic [33:0] expected;
      expected = word(current, 21 + int'(dut.score_k))[33:0];
      scores_checked++;
      check(dut.score_value == expected,
            $sformatf("score k=%0d is %0d, expected %0d", dut.score_k, dut.score_value, $signed(expected)));
    end
  end

  int done_cycles = 0;
  always @(posedge clk) begin
    if (done) begin
      done_cycles++;
    end
  end

  task automatic run_case(input int index, input int gap_mode, input bit cut_by_reset);
    int latency;
    int done_before;
    current = index;
    trace = word(index, 0)[23:0];
    criterion = word(index, 1)[0];
    floor_shift = word(index, 2)[4:0];
    for (int k = 0; k < 8; k++) begin
      offsets[32*k +: 32] = word(index, 3 + k)[31:0];
    end
    scoring_case = !cut_by_reset;
    done_before = done_cycles;
    // gap_mode 0: back to back; 1: random gaps; 2: a gap after every second value
    @(posedge clk);
    #1;
    for (int i = 0; i < 8; i++) begin
      eig_valid = 1'b1;
      eig_data = word(index, 11 + i)[23:0];
      @(posedge clk);
      #1;
      eig_valid = 1'b0;
      eig_data = 24'($urandom);
      if ((gap_mode == 1 && $urandom_range(1) == 1) || (gap_mode == 2 && i % 2 == 1)) begin
        repeat ($urandom_range(3, 1)) @(posedge clk);
        #1;
      end
      if (cut_by_reset && i >= 5) begin
        break;
      end
    end
    if (cut_by_reset) begin
      repeat ($urandom_range(60)) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b1;
      check(done_cycles == done_before, "done from a detection cut by reset");
      return;
    end
    latency = 0;
    while (!done) begin
      @(posedge clk);
      #1;
      latency++;
      if (latency > 1000) begin
        check(1'b0, "no done");
        return;
      end
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    check(count == word(index, 19)[3:0],
          $sformatf("count %0d, expected %0d", count, word(index, 19)[3:0]));
    check(clamp == word(index, 20)[0], $sformatf("clamp %0d, expected %0d", clamp, word(index, 20)[0]));
    @(posedge clk);
    #1;
    check(!done, "done longer than one cycle");
    check(done_cycles == done_before + 1, "done count");
    scoring_case = 1'b0;
    // the settings change at once after done
    trace = 24'($urandom);
    offsets = {8{$urandom}};
  endtask

  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("UNIT FAIL no +vectors file");
      $finish;
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases == 0 || cases > MAX_CASES) begin
      $display("UNIT FAIL no vectors read from %s", path);
      $finish;
    end
    repeat (3) @(posedge clk);
    #1;
    check(!$isunknown({done, count, clamp}), "output unknown in reset");
    rst_n = 1'b1;
    for (int index = 0; index < cases; index++) begin
      if (index % 97 == 5) begin
        run_case(index, 1, 1'b1);
      end
      run_case(index, index % 3, 1'b0);
      repeat ($urandom_range(2)) @(posedge clk);
    end
    $display("vectors %0d cases, scores checked %0d, worst latency %0d cycles, checks %0d, errors %0d",
             cases, scores_checked, worst_latency, checks, errors);
    check(scores_checked == 8 * cases, "not every score was compared");
    check(worst_latency <= LATENCY_BUDGET, "latency over the budget");
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400 * MAX_CASES);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
