// Rotation lane: turns one pair of entries a cycle by the cosine and sine of the rotation.
module mos_rotation_lane #(
  parameter int TAG = 14
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid_in,
  input  logic [TAG-1:0]     tag_in,          // write-back entries of the pair
  input  logic signed [23:0] a,
  input  logic signed [23:0] b,
  input  logic signed [17:0] cosine,
  input  logic signed [17:0] sine,
  output logic               valid_out,
  output logic [TAG-1:0]     tag_out,
  output logic signed [23:0] a_out,
  output logic signed [23:0] b_out
);

  // VALID PIPELINE
  logic           product_valid;
  logic           sum_valid;
  logic [TAG-1:0] product_tag;
  logic [TAG-1:0] sum_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      valid_out     <= 1'b0;
    end else begin
      product_valid <= valid_in;
      sum_valid     <= product_valid;
      valid_out     <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag <= tag_in;
    sum_tag     <= product_tag;
    tag_out     <= sum_tag;
  end

  // PARTIAL PRODUCTS
  // Each 24x18 product is split at bit 9 of the cosine or sine, so a stage holds a 24x9 and
  // a 24x10 multiplier and the halves meet in the next stage's carry-save sum.
  logic signed [8:0]  cosine_high;
  logic signed [9:0]  cosine_low;
  logic signed [8:0]  sine_high;
  logic signed [9:0]  sine_low;
  logic signed [32:0] ca_high;
  logic signed [33:0] ca_low;
  logic signed [32:0] sb_high;
  logic signed [33:0] sb_low;
  logic signed [32:0] sa_high;
  logic signed [33:0] sa_low;
  logic signed [32:0] cb_high;
  logic signed [33:0] cb_low;

  assign cosine_high = cosine[17:9];
  assign cosine_low  = {1'b0, cosine[8:0]};
  assign sine_high   = sine[17:9];
  assign sine_low    = {1'b0, sine[8:0]};

  always_ff @(posedge clk) begin
    ca_high <= 33'(a) * 33'(cosine_high);
    ca_low  <= 34'(a) * 34'(cosine_low);
    sb_high <= 33'(b) * 33'(sine_high);
    sb_low  <= 34'(b) * 34'(sine_low);
    sa_high <= 33'(a) * 33'(sine_high);
    sa_low  <= 34'(a) * 34'(sine_low);
    cb_high <= 33'(b) * 33'(cosine_high);
    cb_low  <= 34'(b) * 34'(cosine_low);
  end

  // SUMS WITH ROUNDING
  logic signed [43:0] a_sum;
  logic signed [43:0] b_sum;

  always_ff @(posedge clk) begin
    a_sum <= (44'(ca_high) <<< 9) + 44'(ca_low) - (44'(sb_high) <<< 9) - 44'(sb_low) + 44'sd32768;
    b_sum <= (44'(sa_high) <<< 9) + 44'(sa_low) + (44'(cb_high) <<< 9) + 44'(cb_low) + 44'sd32768;
  end

  // SATURATION
  logic signed [27:0] a_rounded;
  logic signed [27:0] b_rounded;
  logic signed [23:0] a_saturated;
  logic signed [23:0] b_saturated;

  assign a_rounded = 28'(a_sum >>> 16);
  assign b_rounded = 28'(b_sum >>> 16);

  always_comb begin
    a_saturated = a_rounded[23:0];
    if (a_rounded > 28'sd8388607) begin
      a_saturated = 24'sd8388607;
    end else if (a_rounded < -28'sd8388608) begin
      a_saturated = -24'sd8388608;
    end
    b_saturated = b_rounded[23:0];
    if (b_rounded > 28'sd8388607) begin
      b_saturated = 24'sd8388607;
    end else if (b_rounded < -28'sd8388608) begin
      b_saturated = -24'sd8388608;
    end
  end

  always_ff @(posedge clk) begin
    a_out <= a_saturated;
    b_out <= b_saturated;
  end

  // a rotated pair never clips
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      assert (28'(a_saturated) == a_rounded && 28'(b_saturated) == b_rounded);
    end
  end

endmodule
