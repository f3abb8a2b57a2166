// Requantization of one channel value to 8 bits: sat(rnd(v, shift), -128, 127).
module bin_select_requantizer (
  input  logic               clk,
  input  logic signed [16:0] value,
  input  logic [3:0]         shift,
  output logic signed [7:0]  sample        // two cycles after the value
);

  logic signed [17:0] scaled;              // floor(2v / 2^shift)
  logic signed [17:0] rounded;
  logic               above;
  logic               below;

  // SHIFT
  // Shift 2v so that shift 0 needs no rounding: (2v + 1) >> 1 is v again.
  always_ff @(posedge clk) begin
    scaled <= signed'({value, 1'b0}) >>> shift;
  end

  // ROUND AND SATURATE
  assign rounded = (scaled + 18'sd1) >>> 1;
  assign above = !rounded[17] && (rounded[16:7] != 10'd0);
  assign below = rounded[17] && (rounded[16:7] != 10'h3FF);

  always_ff @(posedge clk) begin
    if (above) begin
      sample <= 8'sd127;
    end else if (below) begin
      sample <= -8'sd128;
    end else begin
      sample <= rounded[7:0];
    end
  end

endmodule
