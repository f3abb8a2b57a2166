// Lower output of the last two coarse stages, whose twiddles are T[0] and T[8].
module coarse_rotator_simple #(
  parameter int STAGE = 3                  // 3 or 4
) (
  input  logic               clk,
  input  logic [3:0]         slot,         // slot of the butterfly input
  input  logic signed [16:0] difference_re,   // v, one cycle after the slot
  input  logic signed [16:0] difference_im,
  input  logic signed [16:0] negated_re,      // -v
  input  logic signed [16:0] negated_im,
  output logic signed [15:0] product_re,   // one cycle after v
  output logic signed [15:0] product_im
);

  logic               quarter_turn;        // T[8] = (0, -32768) in place of T[0]
  logic signed [33:0] scaled_re;           // v * 32767 + 2^15
  logic signed [33:0] scaled_im;
  logic signed [17:0] turned_re;           // v.im + 1
  logic signed [17:0] turned_im;           // -v.re + 1

  always_ff @(posedge clk) begin
    quarter_turn <= (STAGE == 3) && slot[0];
  end

  // T[0] = (32767, 0) scales by 32767 and not by 32768.
  assign scaled_re = (34'(difference_re) <<< 15) + 34'(negated_re) + 34'sd32768;
  assign scaled_im = (34'(difference_im) <<< 15) + 34'(negated_im) + 34'sd32768;
  assign turned_re = 18'(difference_im) + 18'sd1;
  assign turned_im = 18'(negated_re) + 18'sd1;

  always_ff @(posedge clk) begin
    if (quarter_turn) begin
      product_re <= turned_re[16:1];
      product_im <= turned_im[16:1];
    end else begin
      product_re <= scaled_re[31:16];
      product_im <= scaled_im[31:16];
    end
  end

endmodule
