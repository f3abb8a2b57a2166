// Windowed sample rnd(x * w, 9) in two registered steps.
module window_multiplier (
  input  logic               clk,
  input  logic signed [7:0]  sample,
  input  logic [15:0]        coefficient,
  input  logic [23:0]        coefficient_negated,   // -w << 7, the row of the sign bit
  output logic signed [15:0] product
);

  logic [23:0] rows [8];
  logic [23:0] sum [7];
  logic [23:0] carry [7];
  logic [23:0] saved_sum;
  logic [23:0] saved_carry;
  logic [23:0] total;

  function automatic logic [47:0] compress(logic [23:0] a, logic [23:0] b, logic [23:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // PARTIAL PRODUCTS
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      rows[i] = sample[i] ? 24'(coefficient) << i : 24'd0;
    end
    rows[7] = sample[7] ? coefficient_negated : 24'd0;
  end

  // Eight rows and the rounding constant reduce to one carry-save pair, modulo 2^24.
  always_comb begin
    {carry[0], sum[0]} = compress(rows[0], rows[1], rows[2]);
    {carry[1], sum[1]} = compress(rows[3], rows[4], rows[5]);
    {carry[2], sum[2]} = compress(rows[6], rows[7], 24'd256);
    {carry[3], sum[3]} = compress(sum[0], carry[0], sum[1]);
    {carry[4], sum[4]} = compress(carry[1], sum[2], carry[2]);
    {carry[5], sum[5]} = compress(sum[3], carry[3], sum[4]);
    {carry[6], sum[6]} = compress(sum[5], carry[5], carry[4]);
  end

  always_ff @(posedge clk) begin
    saved_sum <= sum[6];
    saved_carry <= carry[6];
  end

  // SUM AND ROUND
  assign total = saved_sum + saved_carry;

  always_ff @(posedge clk) begin
    product <= {total[23], total[23:9]};
  end

endmodule
