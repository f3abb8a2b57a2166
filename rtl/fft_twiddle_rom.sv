// Twiddle factor ROM: octant fold, magnitude table and sign, three registers deep.
module fft_twiddle_rom (
  input  logic                                clk,
  input  logic [bagworm_pkg::FFT_STAGES-2:0]  index,        // t of T_N[t]
  output logic signed [15:0]                  twiddle_re,
  output logic signed [15:0]                  twiddle_im
);

  localparam int INDEX_BITS = bagworm_pkg::FFT_STAGES - 1;
  localparam int TABLE_BITS = 9;                            // half circle of the 1,024-point table
  localparam int SCALE_BITS = TABLE_BITS - INDEX_BITS;

  logic [TABLE_BITS-1:0] table_index;
  logic [1:0]  fold_octant;
  logic [7:0]  fold_address;
  logic [1:0]  table_octant;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [15:0] real_magnitude;
  logic [15:0] imaginary_magnitude;

  // FOLD
  assign table_index = TABLE_BITS'(index) << SCALE_BITS;

  always_ff @(posedge clk) begin
    fold_octant <= table_index[8:7];
    if (table_index[7]) begin
      fold_address <= 8'd128 - {1'b0, table_index[6:0]};
    end else begin
      fold_address <= {1'b0, table_index[6:0]};
    end
  end

  // MAGNITUDES
  fft_twiddle_table u_table (
    .clk     (clk),
    .address (fold_address),
    .cosine  (cosine),
    .sine    (sine)
  );

  always_ff @(posedge clk) begin
    table_octant <= fold_octant;
  end

  // SIGNS
  // The cosine 32768 of T[0] saturates to 32767 as a real part and stays -32768 as an imaginary one.
  assign real_magnitude = (table_octant[0] ^ table_octant[1]) ? sine : cosine;
  assign imaginary_magnitude = (table_octant[0] ^ table_octant[1]) ? cosine : sine;

  always_ff @(posedge clk) begin
    if (table_octant[1]) begin
      twiddle_re <= -$signed(real_magnitude);
    end else if (real_magnitude[15]) begin
      twiddle_re <= 16'sd32767;
    end else begin
      twiddle_re <= $signed(real_magnitude);
    end
    twiddle_im <= -$signed(imaginary_magnitude);
  end

endmodule
