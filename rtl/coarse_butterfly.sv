// Radix-2 butterfly of the coarse transform: rounded sum and both differences.
module coarse_butterfly (
  input  logic               clk,
  input  logic signed [15:0] upper_re,     // x[p]
  input  logic signed [15:0] upper_im,
  input  logic signed [15:0] lower_re,     // x[p+h]
  input  logic signed [15:0] lower_im,
  output logic signed [15:0] sum_re,       // rnd(u, 1)
  output logic signed [15:0] sum_im,
  output logic signed [16:0] difference_re,   // v
  output logic signed [16:0] difference_im,
  output logic signed [16:0] negated_re,      // -v
  output logic signed [16:0] negated_im
);

  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  assign rounded_re = 17'(upper_re) + 17'(lower_re) + 17'sd1;
  assign rounded_im = 17'(upper_im) + 17'(lower_im) + 17'sd1;

  always_ff @(posedge clk) begin
    sum_re <= rounded_re[16:1];
    sum_im <= rounded_im[16:1];
    difference_re <= 17'(upper_re) - 17'(lower_re);
    difference_im <= 17'(upper_im) - 17'(lower_im);
    negated_re <= 17'(lower_re) - 17'(upper_re);
    negated_im <= 17'(lower_im) - 17'(upper_im);
  end

endmodule
