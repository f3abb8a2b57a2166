// Window of the coarse frames, ordered for the first radix-2 stage.
module window (
  input  logic               clk,
  input  logic signed [7:0]  sample_early,
  input  logic signed [7:0]  sample_late,
  input  logic [3:0]         pair_slot,
  output logic signed [15:0] upper_re,     // z[n] of transform m
  output logic signed [15:0] upper_im,
  output logic signed [15:0] lower_re,     // z[n+16]
  output logic signed [15:0] lower_im
);

  // Slot n of transform m falls in the cycle that captures pair 16m+16+n. It needs
  // x[32m+n], x[32m+16+n] and x[32m+32+n], found 33+n, 17+n and 1+n samples back.
  localparam int HISTORY = 33;

  logic signed [7:0] history [HISTORY];   // history[a] is the sample a places back
  logic signed [7:0] history_reg [2:HISTORY-1];
  logic signed [7:0] tap_late;            // x[32m+32+n]
  logic signed [7:0] tap_middle;          // x[32m+16+n]
  logic signed [7:0] sample_late_tap;
  logic signed [7:0] sample_middle;
  logic signed [7:0] sample_early_tap;
  logic signed [7:0] frame_delay [16];
  logic [15:0]       coefficient_early;   // w[n]
  logic [15:0]       coefficient_late;    // w[n+16]
  logic [23:0]       negated_early;       // -w[n] << 7
  logic [23:0]       negated_late;
  logic [15:0]       rom_early;
  logic [15:0]       rom_late;

  // SAMPLE HISTORY
  assign history[0] = sample_late;
  assign history[1] = sample_early;

  always_ff @(posedge clk) begin
    history_reg[2] <= sample_late;
    history_reg[3] <= sample_early;
    for (int a = 4; a < HISTORY; a++) begin
      history_reg[a] <= history_reg[a-2];
    end
  end

  for (genvar a = 2; a < HISTORY; a++) begin : g_history
    assign history[a] = history_reg[a];
  end

  // TAPS
  assign tap_late = history[6'(pair_slot) + 6'd1];
  assign tap_middle = history[6'(pair_slot) + 6'd17];

  always_ff @(posedge clk) begin
    sample_late_tap <= tap_late;
    sample_middle <= tap_middle;
  end

  // The first third of transform m+1 is the last third of transform m.
  always_ff @(posedge clk) begin
    frame_delay[0] <= sample_late_tap;
    for (int d = 1; d < 16; d++) begin
      frame_delay[d] <= frame_delay[d-1];
    end
  end

  assign sample_early_tap = frame_delay[15];

  // COEFFICIENTS
  window_rom u_rom_early (
    .index       ({1'b0, pair_slot}),
    .coefficient         (rom_early)
  );

  window_rom u_rom_late (
    .index       ({1'b1, pair_slot}),
    .coefficient         (rom_late)
  );

  always_ff @(posedge clk) begin
    coefficient_early <= rom_early;
    coefficient_late <= rom_late;
    negated_early <= 24'd0 - (24'(rom_early) << 7);
    negated_late <= 24'd0 - (24'(rom_late) << 7);
  end

  // PRODUCTS
  window_multiplier u_upper_re (
    .clk                 (clk),
    .sample              (sample_early_tap),
    .coefficient         (coefficient_early),
    .coefficient_negated (negated_early),
    .product             (upper_re)
  );

  window_multiplier u_upper_im (
    .clk                 (clk),
    .sample              (sample_middle),
    .coefficient         (coefficient_early),
    .coefficient_negated (negated_early),
    .product             (upper_im)
  );

  window_multiplier u_lower_re (
    .clk                 (clk),
    .sample              (sample_middle),
    .coefficient         (coefficient_late),
    .coefficient_negated (negated_late),
    .product             (lower_re)
  );

  window_multiplier u_lower_im (
    .clk                 (clk),
    .sample              (sample_late_tap),
    .coefficient         (coefficient_late),
    .coefficient_negated (negated_late),
    .product             (lower_im)
  );

endmodule
