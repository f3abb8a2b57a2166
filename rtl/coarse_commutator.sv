// Delay commutator between two coarse stages: pairs values DELAY slots apart.
module coarse_commutator #(
  parameter int DELAY = 8,                 // pair distance of the next stage
  parameter int LAG = 2                    // lower input behind the upper, at most DELAY
) (
  input  logic        clk,
  input  logic [3:0]  slot,                // slot of the upper input
  input  logic [31:0] upper_in,            // {im, re}
  input  logic [31:0] lower_in,            // LAG cycles behind upper_in
  output logic [31:0] upper_out,           // aligned pair for the slot above
  output logic [31:0] lower_out
);

  localparam int SWITCH_BIT = $clog2(DELAY);

  logic [31:0] lower_aligned;              // lower input DELAY slots back
  logic [31:0] upper_switched;
  logic [31:0] upper_line [DELAY];
  logic [3:0]  slot_next;
  logic        exchange;                   // slot mod 2 DELAY is DELAY or more

  // LOWER INPUT DELAY
  if (DELAY > LAG) begin : g_lower_line
    logic [31:0] lower_line [DELAY-LAG];

    always_ff @(posedge clk) begin
      lower_line[0] <= lower_in;
      for (int d = 1; d < DELAY - LAG; d++) begin
        lower_line[d] <= lower_line[d-1];
      end
    end

    assign lower_aligned = lower_line[DELAY-LAG-1];
  end else begin : g_lower_direct
    assign lower_aligned = lower_in;
  end

  // SWITCH
  // The switch control is registered from the slot of the coming cycle to keep the slot
  // decode out of the path into the next butterfly.
  always_ff @(posedge clk) begin
    exchange <= slot_next[SWITCH_BIT];
  end

  assign slot_next = slot + 4'd1;
  assign upper_switched = exchange ? lower_aligned : upper_in;
  assign lower_out = exchange ? upper_in : lower_aligned;

  // UPPER OUTPUT DELAY
  always_ff @(posedge clk) begin
    upper_line[0] <= upper_switched;
    for (int d = 1; d < DELAY; d++) begin
      upper_line[d] <= upper_line[d-1];
    end
  end

  assign upper_out = upper_line[DELAY-1];

endmodule
