// Power of one bin in three register stages.
module power_detect (
  input  logic               clk,
  input  logic signed [15:0] re,
  input  logic signed [15:0] im,
  output logic [31:0]        power
);

  // PARTIAL PRODUCTS
  // Rows are two's complement modulo 2**32, which holds the square exactly. The sign
  // bit weighs -2**15, so its row is inverted and the carry-in of the negation is an
  // extra row.
  logic [31:0] re_rows [17];
  logic [31:0] im_rows [17];

  for (genvar i = 0; i < 15; i++) begin : partial_product
    assign re_rows[i] = re[i] ? 32'(re) << i : '0;
    assign im_rows[i] = im[i] ? 32'(im) << i : '0;
  end

  assign re_rows[15] = re[15] ? ~(32'(re) << 15) : '0;
  assign im_rows[15] = im[15] ? ~(32'(im) << 15) : '0;
  assign re_rows[16] = 32'(re[15]);
  assign im_rows[16] = 32'(im[15]);

  logic [31:0] re_tree_sum;
  logic [31:0] re_tree_carry;
  logic [31:0] im_tree_sum;
  logic [31:0] im_tree_carry;

  integrator_carry_save #(
    .ROWS  (17),
    .WIDTH (32)
  ) u_re_tree (
    .rows  (re_rows),
    .sum   (re_tree_sum),
    .carry (re_tree_carry)
  );

  integrator_carry_save #(
    .ROWS  (17),
    .WIDTH (32)
  ) u_im_tree (
    .rows  (im_rows),
    .sum   (im_tree_sum),
    .carry (im_tree_carry)
  );

  logic [31:0] re_sum_row;
  logic [31:0] re_carry_row;
  logic [31:0] im_sum_row;
  logic [31:0] im_carry_row;

  always_ff @(posedge clk) begin
    re_sum_row <= re_tree_sum;
    re_carry_row <= re_tree_carry;
    im_sum_row <= im_tree_sum;
    im_carry_row <= im_tree_carry;
  end

  // SQUARES
  logic [30:0] re_square;
  logic [30:0] im_square;
  logic [31:0] re_square_sum;
  logic [31:0] im_square_sum;

  assign re_square_sum = re_sum_row + re_carry_row;
  assign im_square_sum = im_sum_row + im_carry_row;

  always_ff @(posedge clk) begin
    re_square <= re_square_sum[30:0];
    im_square <= im_square_sum[30:0];
  end

  // POWER
  always_ff @(posedge clk) begin
    power <= 32'(re_square) + 32'(im_square);
  end

endmodule
