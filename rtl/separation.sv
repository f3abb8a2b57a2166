// Channel of one real frame from Z[c] and Z[32-c], with the hop rotation removed.
module separation (
  input  logic               clk,
  input  logic [31:0]        bin_low,      // Z[c], {im, re}
  input  logic [31:0]        bin_high,     // Z[(32-c) mod 32]
  input  logic               odd_frame,    // B (frame 2m+1) in place of A (frame 2m)
  input  logic               negate,       // c * j odd
  output logic signed [16:0] channel_re,   // D_j[c], two cycles after the inputs
  output logic signed [16:0] channel_im
);

  logic signed [15:0] low_re;
  logic signed [15:0] low_im;
  logic signed [15:0] high_re;
  logic signed [15:0] high_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic               negate_sum;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  assign low_re = bin_low[15:0];
  assign low_im = bin_low[31:16];
  assign high_re = bin_high[15:0];
  assign high_im = bin_high[31:16];

  // SUMS
  // A = (Zc.re + Zr.re, Zc.im - Zr.im) and B = (Zc.im + Zr.im, Zr.re - Zc.re), both before halving.
  always_ff @(posedge clk) begin
    if (odd_frame) begin
      sum_re <= 17'(low_im) + 17'(high_im);
      sum_im <= 17'(high_re) - 17'(low_re);
    end else begin
      sum_re <= 17'(low_re) + 17'(high_re);
      sum_im <= 17'(low_im) - 17'(high_im);
    end
    negate_sum <= negate;
  end

  // HALVING AND ROTATION
  // The negated channel -rnd(s, 1) equals (~s + 1) >> 1, so one adder serves both signs.
  assign rounded_re = (negate_sum ? ~18'(sum_re) : 18'(sum_re)) + 18'sd1;
  assign rounded_im = (negate_sum ? ~18'(sum_im) : 18'(sum_im)) + 18'sd1;

  always_ff @(posedge clk) begin
    channel_re <= rounded_re[17:1];
    channel_im <= rounded_im[17:1];
  end

endmodule
