`timescale 1ns / 1ps

module jacobi_tb #(
  parameter int LANES = 1
);

  localparam int Cases       = 52;
  localparam int CaseWords   = 36 + 72;
  localparam int Rotation    = (LANES == 1) ? 37 : 30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  logic        load_ready;
  logic [23:0] load_data = '0;
  logic        load_last = 1'b0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [6:0]  result_index;
  logic [23:0] result_data;
  logic        result_last;
  logic        busy;
  logic [7:0]  rotation_max;
  logic        rotation_max_clear = 1'b0;

  logic [23:0] vectors [Cases*CaseWords];
  int          errors = 0;
  int          checked = 0;
  int          seed = 1;
  int          corrupt = -1;
  longint      cycle = 0;
  longint      load_end_cycle;
  longint      solve_cycles [Cases];

  always #6.6665 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mos_jacobi #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .load_valid         (load_valid),
    .load_ready         (load_ready),
    .load_data          (load_data),
    .load_last          (load_last),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_index       (result_index),
    .result_data        (result_data),
    .result_last        (result_last),
    .busy               (busy),
    .rotation_max       (rotation_max),
    .rotation_max_clear (rotation_max_clear)
  );

  // WATCHDOG
  initial begin
    #(13.333 * 1000000);
    $fatal(1, "watchdog");
  end

  // STREAM RULES
  logic        held_valid = 1'b0;
  logic [23:0] held_data;
  logic [6:0]  held_index;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !result_valid) begin
        $error("result_valid dropped before its word was taken");
        errors++;
      end
      if (held_valid && (result_data != held_data || result_index != held_index)) begin
        $error("result word changed while waiting");
        errors++;
      end
      held_valid <= result_valid && !result_ready;
      held_data  <= result_data;
      held_index <= result_index;
    end
  end

  // Inputs change at the falling edge and a word moves at the next rising edge.
  task automatic load_case(int number);
    for (int w = 0; w < 36; w++) begin
      @(negedge clk);
      while ($urandom_range(0, 3) == 0) begin
        load_valid = 1'b0;
        @(negedge clk);
      end
      load_valid = 1'b1;
      load_data  = vectors[number*CaseWords + w];
      load_last  = (w == 35);
      #1;
      while (!load_ready) begin
        @(negedge clk);
        #1;
      end
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_last  = 1'b0;
    load_end_cycle = cycle;
  endtask

  task automatic take_results(int number);
    int index = 0;
    bit done = 1'b0;
    while (!done) begin
      @(negedge clk);
      result_ready = ($urandom_range(0, 2) != 0);
      #1;
      if (result_valid && result_ready) begin
        logic [23:0] expected;
        if (index == 0) begin
          solve_cycles[number] = cycle - load_end_cycle;
        end
        expected = vectors[number*CaseWords + 36 + index];
        if (number * 72 + index == corrupt) begin
          expected = expected ^ 24'd1;
        end
        checked++;
        if (result_index !== 7'(index) || result_data !== expected
            || result_last !== (index == 71)) begin
          $error("case %0d word %0d: index %0d data %06x last %0b, expected %06x", number, index,
                 result_index, result_data, result_last, expected);
          errors++;
        end
        if (!busy) begin
          $error("busy low while results remain");
          errors++;
        end
        done = result_last;
        index++;
      end
    end
    @(negedge clk);
    result_ready = 1'b0;
    #1;
    if (busy) begin
      $error("busy still high after the last result word");
      errors++;
    end
  endtask

  // ROTATION MONITOR
  // Clear once in the middle of a rotation and once in the very cycle a rotation ends.
  task automatic check_clear();
    wait (dut.in_rotation);
    repeat (5) @(negedge clk);
    rotation_max_clear = 1'b1;
    @(negedge clk);
    rotation_max_clear = 1'b0;
    if (rotation_max != 8'd0) begin
      $error("rotation_max %0d after a clear", rotation_max);
      errors++;
    end
    while (!dut.rotation_end) begin
      @(negedge clk);
    end
    rotation_max_clear = 1'b1;
    @(negedge clk);
    rotation_max_clear = 1'b0;
    if (rotation_max != 8'd0) begin
      $error("the rotation ending with a clear was counted: %0d", rotation_max);
      errors++;
    end
    @(negedge clk);
    while (!dut.rotation_end) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (rotation_max != 8'(Rotation)) begin
      $error("rotation_max %0d after the next rotation, expected %0d", rotation_max, Rotation);
      errors++;
    end
  endtask

  initial begin
    string path;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    if (vectors[Cases*CaseWords-1] === 'x) begin
      $fatal(1, "vector file %s is short", path);
    end
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (busy !== 1'b0 || result_valid !== 1'b0 || rotation_max !== 8'd0 || load_ready !== 1'b1) begin
      $error("outputs after reset: busy %0b valid %0b max %0d ready %0b", busy, result_valid,
             rotation_max, load_ready);
      errors++;
    end

    for (int number = 0; number < Cases; number++) begin
      load_case(number);
      if (number == 1) begin
        check_clear();
      end
      take_results(number);
      if (rotation_max != 8'(Rotation)) begin
        $error("case %0d: rotation_max %0d, expected %0d", number, rotation_max, Rotation);
        errors++;
      end
      $display("case %0d: %0d cycles from the last load word to the first result", number,
               solve_cycles[number]);
    end

    $display("rotation_max %0d cycles, words checked %0d", rotation_max, checked);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", Cases);
      $display("BENCH PASS");
    end else begin
      $display("0 passed, %0d failed", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
