`timescale 1ns / 1ps

module angle_tb;

  localparam int Rows = 509;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [23:0] app;
  logic signed [23:0] aqq;
  logic signed [23:0] apq;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic               diagonal_valid;
  logic signed [23:0] diagonal_p;
  logic signed [23:0] diagonal_q;

  logic [167:0] vectors [Rows];
  int           errors = 0;
  int           latency;

  always #6.6665 clk = ~clk;

  mos_cordic dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .app            (app),
    .aqq            (aqq),
    .apq            (apq),
    .cosine         (cosine),
    .sine           (sine),
    .diagonal_valid (diagonal_valid),
    .diagonal_p     (diagonal_p),
    .diagonal_q     (diagonal_q)
  );

  initial begin
    #(13.333 * 100000);
    $fatal(1, "watchdog");
  end

  task automatic run(logic [23:0] p, logic [23:0] q, logic [23:0] pq);
    @(negedge clk);
    app   = p;
    aqq   = q;
    apq   = pq;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    app   = 'x;
    aqq   = 'x;
    apq   = 'x;
    latency = 1;
    while (!diagonal_valid) begin
      latency++;
      @(negedge clk);
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);
    if (vectors[Rows-1] === 'x) begin
      $fatal(1, "vector file %s is short", path);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a pivot whose new diagonal clips, to see the saturation check fire
    if ($test$plusargs("clip")) begin
      run(24'sd8388607, 24'sd8388607, 24'sd8388607);
    end

    for (int row = 0; row < Rows; row++) begin
      logic [23:0] expected_cosine;
      logic [23:0] expected_sine;
      run(vectors[row][167:144], vectors[row][143:120], vectors[row][119:96]);
      expected_cosine = vectors[row][95:72];
      expected_sine   = vectors[row][71:48];
      if (cosine !== 18'(expected_cosine) || sine !== 18'(expected_sine)
          || diagonal_p !== vectors[row][47:24] || diagonal_q !== vectors[row][23:0]) begin
        $error("row %0d: c %0d s %0d p %0d q %0d, expected %06x", row, cosine, sine, diagonal_p,
               diagonal_q, vectors[row][95:0]);
        errors++;
      end
    end

    $display("angle rows %0d, start to diagonal %0d cycles", Rows, latency);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", Rows);
    end else begin
      $display("%0d passed, %0d failed", Rows - errors, errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
