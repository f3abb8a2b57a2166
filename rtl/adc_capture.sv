// ADC capture register and the pair counter of the coarse frame.
module adc_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       adc_data,
  output logic signed [7:0] sample_early,  // x[2t]
  output logic signed [7:0] sample_late,   // x[2t+1]
  output logic [3:0]        pair_slot      // t mod 16 of the captured pair
);

  always_ff @(posedge clk) begin
    sample_early <= adc_data[7:0];
    sample_late <= adc_data[15:8];
  end

  // Reset to 15 so that the pair taken at the first edge with rst_n high counts as pair 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_slot <= 4'd15;
    end else begin
      pair_slot <= pair_slot + 4'd1;
    end
  end

endmodule
