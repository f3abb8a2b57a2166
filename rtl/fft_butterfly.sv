// Radix-2 butterfly: sum and difference, then the twiddle product, four register stages.
module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_index,
  input  logic signed [15:0] top_re,          // x[p]
  input  logic signed [15:0] top_im,
  input  logic signed [15:0] bottom_re,       // x[q]
  input  logic signed [15:0] bottom_im,
  input  logic signed [15:0] twiddle_re,      // one cycle after the operands
  input  logic signed [15:0] twiddle_im,
  output logic               out_valid,
  output logic [1:0]         out_index,
  output logic signed [15:0] sum_re,          // new x[p]
  output logic signed [15:0] sum_im,
  output logic signed [15:0] difference_re,   // new x[q]
  output logic signed [15:0] difference_im,
  output logic               busy
);

  logic [3:0]         valid;
  logic [1:0]         index [4];
  logic signed [16:0] u_re;
  logic signed [16:0] u_im;
  logic signed [16:0] v_re;
  logic signed [16:0] v_im;
  logic signed [16:0] u_round_re;
  logic signed [16:0] u_round_im;
  logic signed [15:0] top_delay_re [2];
  logic signed [15:0] top_delay_im [2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    index[0] <= in_index;
    index[1] <= index[0];
    index[2] <= index[1];
    index[3] <= index[2];
  end

  assign out_valid = valid[3];
  assign out_index = index[3];
  assign busy = |valid;

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    u_re <= top_re + bottom_re;
    u_im <= top_im + bottom_im;
    v_re <= top_re - bottom_re;
    v_im <= top_im - bottom_im;
  end

  // UPPER OUTPUT
  assign u_round_re = (u_re + 17'sd1) >>> 1;
  assign u_round_im = (u_im + 17'sd1) >>> 1;

  always_ff @(posedge clk) begin
    top_delay_re[0] <= u_round_re[15:0];
    top_delay_im[0] <= u_round_im[15:0];
    top_delay_re[1] <= top_delay_re[0];
    top_delay_im[1] <= top_delay_im[0];
    sum_re <= top_delay_re[1];
    sum_im <= top_delay_im[1];
  end

  // LOWER OUTPUT
  fft_complex_multiplier u_multiplier (
    .clk        (clk),
    .value_re   (v_re),
    .value_im   (v_im),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .product_re (difference_re),
    .product_im (difference_im)
  );

endmodule
