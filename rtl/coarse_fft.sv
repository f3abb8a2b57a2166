// 32-point radix-2 DIF transform, two points a cycle, as a multi-path delay commutator.
module coarse_fft (
  input  logic               clk,
  input  logic [3:0]         slot,         // slot n of the input pair
  input  logic signed [15:0] upper_re,     // z[n]
  input  logic signed [15:0] upper_im,
  input  logic signed [15:0] lower_re,     // z[n+16]
  input  logic signed [15:0] lower_im,
  output logic [3:0]         output_slot,  // q: bins bitrev(2q) and bitrev(2q+1)
  output logic [31:0]        bin_low,      // Z[k], k = bitrev(2q), {im, re}
  output logic [31:0]        bin_high      // Z[k+16]
);

  localparam int STAGES = 5;

  logic [3:0]         stage_slot [STAGES];
  logic [31:0]        stage_upper [STAGES];    // {im, re} at the butterfly input
  logic [31:0]        stage_lower [STAGES];
  logic signed [15:0] sum_re [STAGES];
  logic signed [15:0] sum_im [STAGES];
  logic signed [16:0] difference_re [STAGES];
  logic signed [16:0] difference_im [STAGES];
  logic signed [16:0] negated_re [STAGES];
  logic signed [16:0] negated_im [STAGES];
  logic signed [15:0] product_re [STAGES];
  logic signed [15:0] product_im [STAGES];
  logic [31:0]        last_upper;

  assign stage_slot[0] = slot;
  assign stage_upper[0] = {upper_im, upper_re};
  assign stage_lower[0] = {lower_im, lower_re};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    coarse_butterfly u_butterfly (
      .clk           (clk),
      .upper_re      (stage_upper[s][15:0]),
      .upper_im      (stage_upper[s][31:16]),
      .lower_re      (stage_lower[s][15:0]),
      .lower_im      (stage_lower[s][31:16]),
      .sum_re        (sum_re[s]),
      .sum_im        (sum_im[s]),
      .difference_re (difference_re[s]),
      .difference_im (difference_im[s]),
      .negated_re    (negated_re[s]),
      .negated_im    (negated_im[s])
    );

    // ROTATION
    if (s < 3) begin : g_booth
      coarse_rotator #(
        .STAGE (s)
      ) u_rotator (
        .clk           (clk),
        .slot          (stage_slot[s]),
        .difference_re (difference_re[s]),
        .difference_im (difference_im[s]),
        .negated_re    (negated_re[s]),
        .negated_im    (negated_im[s]),
        .product_re    (product_re[s]),
        .product_im    (product_im[s])
      );
    end else begin : g_simple
      coarse_rotator_simple #(
        .STAGE (s)
      ) u_rotator (
        .clk           (clk),
        .slot          (stage_slot[s]),
        .difference_re (difference_re[s]),
        .difference_im (difference_im[s]),
        .negated_re    (negated_re[s]),
        .negated_im    (negated_im[s]),
        .product_re    (product_re[s]),
        .product_im    (product_im[s])
      );
    end

    // COMMUTATION
    if (s < STAGES - 1) begin : g_commutator
      assign stage_slot[s+1] = stage_slot[s] - 4'd1;

      coarse_commutator #(
        .DELAY (8 >> s),
        .LAG   ((s < 3) ? 2 : 1)
      ) u_commutator (
        .clk       (clk),
        .slot      (stage_slot[s+1]),
        .upper_in  ({sum_im[s], sum_re[s]}),
        .lower_in  ({product_im[s], product_re[s]}),
        .upper_out (stage_upper[s+1]),
        .lower_out (stage_lower[s+1])
      );
    end
  end

  // OUTPUT ALIGNMENT
  always_ff @(posedge clk) begin
    last_upper <= {sum_im[STAGES-1], sum_re[STAGES-1]};
  end

  // Bin pair q of transform m has the slot label 16m + 15 + q and leaves two cycles after
  // the last butterfly takes it, so q is the last stage's input slot minus one.
  assign output_slot = stage_slot[STAGES-1] - 4'd1;
  assign bin_low = last_upper;
  assign bin_high = {product_im[STAGES-1], product_re[STAGES-1]};

endmodule
