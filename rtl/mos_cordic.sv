// Angle unit of the eigensolver: doubled vectoring steps that turn the cosine and sine pair.
module mos_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,           // pivot entries valid
  input  logic signed [23:0] app,
  input  logic signed [23:0] aqq,
  input  logic signed [23:0] apq,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine,
  output logic               diagonal_valid,
  output logic signed [23:0] diagonal_p,
  output logic signed [23:0] diagonal_q
);

  localparam logic signed [21:0] PairStart = 22'sd636751;   // round(2^20 / K)
  localparam logic signed [17:0] CosineOne = 18'sd65536;

  // SETUP
  logic signed [24:0] difference;
  logic signed [24:0] difference_negated;
  logic signed [25:0] twice_apq;
  logic signed [25:0] twice_apq_negated;
  logic               swap;

  assign difference         = 25'(aqq) - 25'(app);
  assign difference_negated = 25'(app) - 25'(aqq);
  assign twice_apq          = 26'(apq) <<< 1;
  assign twice_apq_negated  = -(26'(apq) <<< 1);
  assign swap               = difference[24];

  // STEP STATE
  // The step is kept one-hot so that the shifters in the loop are a single AND-OR level.
  logic               running;
  logic [17:0]        step_select;
  logic               apq_zero;
  logic               negated;
  logic signed [24:0] diagonal_sum;
  logic signed [26:0] x;
  logic signed [26:0] y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      step_select <= '0;
    end else if (start) begin
      running     <= 1'b1;
      step_select <= 18'd1;
    end else if (running) begin
      running     <= !step_select[17];
      step_select <= step_select << 1;
    end
  end

  // DOUBLED VECTORING STEP
  // The sign of y is the direction of this step, so the loop runs from the y register through
  // one shifter, one carry-save level and one carry-propagate adder back to y.
  logic               direction;
  logic signed [26:0] x_square;
  logic signed [26:0] y_square;
  logic signed [26:0] x_cross;
  logic signed [26:0] y_cross;
  logic [26:0]        x_term;
  logic [26:0]        y_term;
  logic [26:0]        x_save_sum;
  logic [25:0]        x_save_carry;
  logic [26:0]        y_save_sum;
  logic [25:0]        y_save_carry;
  logic [27:0]        x_total;             // bit 0 unused
  logic [27:0]        y_total;
  logic signed [26:0] x_next;
  logic signed [26:0] y_next;

  assign direction = ~y[26];

  always_comb begin
    x_square = '0;
    y_square = '0;
    x_cross  = '0;
    y_cross  = '0;
    for (int i = 0; i < 18; i++) begin
      if (step_select[i]) begin
        x_square = x_square | (x >>> (2 * i));
        y_square = y_square | (y >>> (2 * i));
        x_cross  = x_cross | ((i == 0) ? (x <<< 1) : (x >>> (i - 1)));
        y_cross  = y_cross | ((i == 0) ? (y <<< 1) : (y >>> (i - 1)));
      end
    end
  end

  // x + d u and y - d w with the negations folded into carry-ins
  assign x_term = direction ? y_cross : ~y_cross;
  assign y_term = direction ? ~x_cross : x_cross;

  assign x_save_sum   = x ^ ~x_square ^ x_term;
  assign x_save_carry = (x[25:0] & ~x_square[25:0])
                      | (x[25:0] & x_term[25:0])
                      | (~x_square[25:0] & x_term[25:0]);
  assign y_save_sum   = y ^ ~y_square ^ y_term;
  assign y_save_carry = (y[25:0] & ~y_square[25:0])
                      | (y[25:0] & y_term[25:0])
                      | (~y_square[25:0] & y_term[25:0]);

  // the extra bit below the sum carries the second carry-in into one adder
  assign x_total = {x_save_sum, 1'b1} + {x_save_carry, 1'b1, ~direction};
  assign y_total = {y_save_sum, 1'b1} + {y_save_carry, 1'b1, direction};
  assign x_next  = x_total[27:1];
  assign y_next  = y_total[27:1];

  // COSINE AND SINE
  // The pair steps with four guard bits. The 18-bit outputs are rounded from the sums of the last
  // step, off the loop, and registered at the edge that ends the last step.
  logic signed [21:0] pair_cosine;
  logic signed [21:0] pair_sine;
  logic signed [21:0] cosine_shifted;
  logic signed [21:0] sine_shifted;
  logic [21:0]        cosine_term;
  logic [21:0]        sine_term;
  logic [22:0]        cosine_total;        // bit 0 unused
  logic [22:0]        sine_total;
  logic signed [21:0] cosine_next;
  logic signed [21:0] sine_next;

  always_comb begin
    cosine_shifted = '0;
    sine_shifted   = '0;
    for (int i = 0; i < 18; i++) begin
      if (step_select[i]) begin
        cosine_shifted = cosine_shifted | (pair_cosine >>> i);
        sine_shifted   = sine_shifted | (pair_sine >>> i);
      end
    end
  end

  // c - d (s >>> i) and s + d (c >>> i), one adder each
  assign cosine_term  = direction ? ~sine_shifted : sine_shifted;
  assign sine_term    = direction ? cosine_shifted : ~cosine_shifted;
  assign cosine_total = {pair_cosine, 1'b1} + {cosine_term, direction};
  assign sine_total   = {pair_sine, 1'b1} + {sine_term, ~direction};
  assign cosine_next  = cosine_total[22:1];
  assign sine_next    = sine_total[22:1];

  // rnd(c', 4) and rnd(s', 4) into the output registers
  logic signed [17:0] cosine_rounded;
  logic signed [17:0] sine_rounded;

  assign cosine_rounded = cosine_next[21:4] + 18'(cosine_next[3]);
  assign sine_rounded   = sine_next[21:4] + 18'(sine_next[3]);

  always_ff @(posedge clk) begin
    if (start) begin
      apq_zero     <= (apq == 24'sd0);
      negated      <= swap;
      diagonal_sum <= 25'(app) + 25'(aqq);
      x            <= 27'(swap ? difference_negated : difference);
      y            <= 27'(swap ? twice_apq_negated : twice_apq);
      pair_cosine  <= PairStart;
      pair_sine    <= '0;
    end else if (running && !apq_zero) begin
      x           <= x_next;
      y           <= y_next;
      pair_cosine <= cosine_next;
      pair_sine   <= sine_next;
    end
  end

  // exactly 2^16 and 0 when apq is zero
  always_ff @(posedge clk) begin
    if (start) begin
      cosine <= CosineOne;
      sine   <= '0;
    end else if (step_select[17] && !apq_zero) begin
      cosine <= cosine_rounded;
      sine   <= sine_rounded;
    end
  end

  // LENGTH
  // 96667 x is 3 x (2^15 - 2^9 - 2^5) - 5 x. The x register holds still after the last step,
  // and an apq of zero leaves it at |aqq - app|, which is the length as it stands.
  logic               final_valid;
  logic               halves_valid;
  logic               length_valid;
  logic               sums_valid;
  logic signed [28:0] x_three;
  logic signed [29:0] x_five;
  logic signed [44:0] product;
  logic signed [26:0] length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid    <= 1'b0;
      halves_valid   <= 1'b0;
      length_valid   <= 1'b0;
      diagonal_valid <= 1'b0;
    end else begin
      final_valid    <= running && step_select[17];
      halves_valid   <= final_valid;
      length_valid   <= halves_valid;
      diagonal_valid <= sums_valid;
    end
  end

  assign product = (45'(x_three) <<< 15)
                 - (45'(x_three) <<< 9)
                 - (45'(x_three) <<< 5)
                 - 45'(x_five)
                 + 45'sd131072;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      x_three <= 29'(x) + (29'(x) <<< 1);
      x_five  <= 30'(x) + (30'(x) <<< 2);
    end
    if (halves_valid) begin
      length <= apq_zero ? x : 27'(product >>> 18);
    end
  end

  // DIAGONAL
  logic signed [27:0] diagonal_low;
  logic signed [27:0] diagonal_high;
  logic signed [23:0] low_saturated;
  logic signed [23:0] high_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= length_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (length_valid) begin
      diagonal_low  <= (28'(diagonal_sum) - 28'(length)) >>> 1;
      diagonal_high <= (28'(diagonal_sum) + 28'(length)) >>> 1;
    end
  end

  always_comb begin
    low_saturated = diagonal_low[23:0];
    if (diagonal_low > 28'sd8388607) begin
      low_saturated = 24'sd8388607;
    end else if (diagonal_low < -28'sd8388608) begin
      low_saturated = -24'sd8388608;
    end
    high_saturated = diagonal_high[23:0];
    if (diagonal_high > 28'sd8388607) begin
      high_saturated = 24'sd8388607;
    end else if (diagonal_high < -28'sd8388608) begin
      high_saturated = -24'sd8388608;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      diagonal_p <= negated ? high_saturated : low_saturated;
      diagonal_q <= negated ? low_saturated : high_saturated;
    end
  end

  // CHECKS
  logic signed [28:0] x_wide;
  logic signed [28:0] y_wide;
  logic signed [23:0] cosine_wide;
  logic signed [23:0] sine_wide;

  always_comb begin
    x_wide      = 29'(x) - 29'(x_square) + (direction ? 29'(y_cross) : -29'(y_cross));
    y_wide      = 29'(y) - 29'(y_square) - (direction ? 29'(x_cross) : -29'(x_cross));
    cosine_wide = 24'(pair_cosine) - (direction ? 24'(sine_shifted) : -24'(sine_shifted));
    sine_wide   = 24'(pair_sine) + (direction ? 24'(cosine_shifted) : -24'(cosine_shifted));
  end

  // Vectoring never leaves 27 bits nor the pair 22, the length is never negative and the
  // diagonal never clips.
  always_ff @(posedge clk) begin
    if (running && !apq_zero) begin
      assert (x_wide == 29'(x_next) && y_wide == 29'(y_next));
      assert (cosine_wide == 24'(cosine_next) && sine_wide == 24'(sine_next));
    end
    if (length_valid) begin
      assert (length >= 27'sd0);
    end
    if (sums_valid) begin
      assert (28'(low_saturated) == diagonal_low && 28'(high_saturated) == diagonal_high);
    end
  end

endmodule
