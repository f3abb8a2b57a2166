// Gain of one bin, a * g rounded by 15 bits and saturated, in two register stages.
module gain_multiplier (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [15:0] gain,
  output logic [31:0] result
);

  // PARTIAL PRODUCTS
  // The first stage reduces the sixteen rows to a sum and a carry row, and leaves the
  // carry-propagate add to the second stage.
  logic [47:0] rows [16];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;
  logic [47:0] sum_row;
  logic [47:0] carry_row;

  for (genvar i = 0; i < 16; i++) begin : partial_product
    assign rows[i] = gain[i] ? 48'(value) << i : '0;
  end

  integrator_carry_save #(
    .ROWS  (16),
    .WIDTH (48)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

  // ROUNDED SUM
  logic [47:0] product;
  logic [32:0] rounded;                  // product bits 47 to 15

  assign product = sum_row + carry_row + 48'd16384;

  always_ff @(posedge clk) begin
    rounded <= product[47:15];
  end

  // SATURATION
  assign result = rounded[32] ? '1 : rounded[31:0];

endmodule
