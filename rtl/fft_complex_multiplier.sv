// Complex multiplier of the butterfly: rnd(v * T, 16) in three register stages.
module fft_complex_multiplier (
  input  logic               clk,
  input  logic signed [16:0] value_re,
  input  logic signed [16:0] value_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic signed [15:0] product_re,
  output logic signed [15:0] product_im
);

  localparam logic signed [31:0] ROUNDING = 32'sd32768;

  logic [3:0]         re_digit [4];
  logic [3:0]         im_digit [4];
  logic signed [20:0] re_re [4];
  logic signed [20:0] im_im [4];
  logic signed [20:0] re_im [4];
  logic signed [20:0] im_re [4];
  logic signed [26:0] real_low;
  logic signed [26:0] real_high;
  logic signed [26:0] imaginary_low;
  logic signed [26:0] imaginary_high;
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  // PARTIAL PRODUCTS
  // The twiddle is split into four 4-bit digits, the top one signed. Each digit product is written
  // as four shifted terms, so that it maps to one carry-save row per bit and not to a Booth array.
  function automatic logic signed [20:0] digit_product(logic signed [16:0] value, logic [3:0] digit, logic top);
    logic signed [20:0] extended;
    extended = value;
    digit_product = (digit[0] ? extended : 21'sd0)
                  + (digit[1] ? (extended <<< 1) : 21'sd0)
                  + (digit[2] ? (extended <<< 2) : 21'sd0);
    if (top) begin
      digit_product = digit_product - (digit[3] ? (extended <<< 3) : 21'sd0);
    end else begin
      digit_product = digit_product + (digit[3] ? (extended <<< 3) : 21'sd0);
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      re_digit[k] = twiddle_re[4 * k +: 4];
      im_digit[k] = twiddle_im[4 * k +: 4];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      re_re[k] <= digit_product(value_re, re_digit[k], k == 3);
      im_im[k] <= digit_product(value_im, im_digit[k], k == 3);
      re_im[k] <= digit_product(value_re, im_digit[k], k == 3);
      im_re[k] <= digit_product(value_im, re_digit[k], k == 3);
    end
  end

  // BYTE SUMS
  // Each byte sum stays below 2**25 in magnitude.
  always_ff @(posedge clk) begin
    real_low <= re_re[0] + (re_re[1] <<< 4) - im_im[0] - (im_im[1] <<< 4);
    real_high <= re_re[2] + (re_re[3] <<< 4) - im_im[2] - (im_im[3] <<< 4);
    imaginary_low <= re_im[0] + (re_im[1] <<< 4) + im_re[0] + (im_re[1] <<< 4);
    imaginary_high <= re_im[2] + (re_im[3] <<< 4) + im_re[2] + (im_re[3] <<< 4);
  end

  // ROUNDED SUMS
  // Only bits 31:16 are kept, so 32-bit sums that wrap are exact.
  assign sum_re = (real_high <<< 8) + real_low + ROUNDING;
  assign sum_im = (imaginary_high <<< 8) + imaginary_low + ROUNDING;

  always_ff @(posedge clk) begin
    product_re <= sum_re[31:16];
    product_im <= sum_im[31:16];
  end

endmodule
