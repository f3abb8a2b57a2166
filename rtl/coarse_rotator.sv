// Lower output of a coarse stage, rnd(v * T, 16), with Booth digits of the twiddle.
module coarse_rotator #(
  parameter int STAGE = 0                  // 0 to 2
) (
  input  logic               clk,
  input  logic [3:0]         slot,         // slot of the butterfly input
  input  logic signed [16:0] difference_re,   // v, one cycle after the slot
  input  logic signed [16:0] difference_im,
  input  logic signed [16:0] negated_re,      // -v
  input  logic signed [16:0] negated_im,
  output logic signed [15:0] product_re,   // two cycles after v
  output logic signed [15:0] product_im
);

  // Radix-4 Booth digit as a one-hot selection of +v, +2v, -v, -2v.
  typedef struct packed {
    logic plus_one;
    logic plus_two;
    logic minus_one;
    logic minus_two;
  } digit_t;

  logic [3:0]         twiddle_index;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  digit_t             digits_re [8];
  digit_t             digits_im [8];
  logic signed [17:0] rows_re_re [8];      // v.re * dr[k], weight 4^k
  logic signed [17:0] rows_im_im [8];      // -v.im * di[k]
  logic signed [17:0] rows_re_im [8];      // v.re * di[k]
  logic signed [17:0] rows_im_re [8];      // v.im * dr[k]
  logic [31:0]        aligned_re [2][8];   // rows at their weight, digits 4h to 4h+3
  logic [31:0]        aligned_im [2][8];
  logic [31:0]        saved_re [4];        // two carry-save pairs, modulo 2^32
  logic [31:0]        saved_im [4];
  logic [31:0]        sum_re;
  logic [31:0]        sum_im;

  function automatic digit_t encode(logic [15:0] twiddle, int k);
    logic [2:0] bits;
    digit_t digit;
    bits = {twiddle[2*k+1], twiddle[2*k], (k == 0) ? 1'b0 : twiddle[2*k-1]};
    digit.plus_one = (bits == 3'b001) || (bits == 3'b010);
    digit.plus_two = (bits == 3'b011);
    digit.minus_one = (bits == 3'b101) || (bits == 3'b110);
    digit.minus_two = (bits == 3'b100);
    return digit;
  endfunction

  function automatic logic signed [17:0] select(digit_t digit, logic signed [16:0] value,
                                                logic signed [16:0] negated);
    return ({18{digit.plus_one}} & 18'(value))
         | ({18{digit.plus_two}} & (18'(value) <<< 1))
         | ({18{digit.minus_one}} & 18'(negated))
         | ({18{digit.minus_two}} & (18'(negated) <<< 1));
  endfunction

  // Carry-save sum of eight rows and a constant, as {carry, sum}, four adder levels deep.
  function automatic logic [63:0] reduce(logic [31:0] rows [8], logic [31:0] constant);
    logic [31:0] sum [7];
    logic [31:0] carry [7];
    {carry[0], sum[0]} = compress(rows[0], rows[1], rows[2]);
    {carry[1], sum[1]} = compress(rows[3], rows[4], rows[5]);
    {carry[2], sum[2]} = compress(rows[6], rows[7], constant);
    {carry[3], sum[3]} = compress(sum[0], carry[0], sum[1]);
    {carry[4], sum[4]} = compress(carry[1], sum[2], carry[2]);
    {carry[5], sum[5]} = compress(sum[3], carry[3], sum[4]);
    {carry[6], sum[6]} = compress(sum[5], carry[5], carry[4]);
    return {carry[6], sum[6]};
  endfunction

  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // TWIDDLE DIGITS
  assign twiddle_index = 4'(slot << STAGE);

  coarse_twiddle_rom u_rom (
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      digits_re[k] <= encode(twiddle_re, k);
      digits_im[k] <= encode(twiddle_im, k);
    end
  end

  // PARTIAL PRODUCTS
  // The real part v.re * tr - v.im * ti takes the digits of ti against -v.im.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rows_re_re[k] = select(digits_re[k], difference_re, negated_re);
      rows_im_im[k] = select(digits_im[k], negated_im, difference_im);
      rows_re_im[k] = select(digits_im[k], difference_re, negated_re);
      rows_im_re[k] = select(digits_re[k], difference_im, negated_im);
    end
  end

  // Digits 0 to 3 and 4 to 7 each reduce to one carry-save pair. The rounding constant
  // 2^15 rides on the lower pair. Bits from 32 up are dropped, since the result fits.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 4; k++) begin
        aligned_re[h][2*k] = 32'(rows_re_re[4*h+k]) << (8*h + 2*k);
        aligned_re[h][2*k+1] = 32'(rows_im_im[4*h+k]) << (8*h + 2*k);
        aligned_im[h][2*k] = 32'(rows_re_im[4*h+k]) << (8*h + 2*k);
        aligned_im[h][2*k+1] = 32'(rows_im_re[4*h+k]) << (8*h + 2*k);
      end
    end
  end

  always_ff @(posedge clk) begin
    {saved_re[1], saved_re[0]} <= reduce(aligned_re[0], 32'd32768);
    {saved_im[1], saved_im[0]} <= reduce(aligned_im[0], 32'd32768);
    {saved_re[3], saved_re[2]} <= reduce(aligned_re[1], 32'd0);
    {saved_im[3], saved_im[2]} <= reduce(aligned_im[1], 32'd0);
  end

  // SUM
  assign sum_re = saved_re[0] + saved_re[1] + saved_re[2] + saved_re[3];
  assign sum_im = saved_im[0] + saved_im[1] + saved_im[2] + saved_im[3];

  always_ff @(posedge clk) begin
    product_re <= sum_re[31:16];
    product_im <= sum_im[31:16];
  end

endmodule
