// Bin select: each engine's channel of every coarse frame, requantized, eight at a time.
module bin_select #(
  parameter int DECISIONS_SKIPPED = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   sweep_position,     // q of the bin pair below
  input  logic [31:0]  bin_low,            // Z[bitrev(2q)], {im, re}
  input  logic [31:0]  bin_high,           // Z[bitrev(2q) + 16]
  input  logic         set_store,
  input  logic [31:0]  set_chan,
  input  logic [31:0]  set_shift,
  input  logic [15:0]  set_integ,
  input  logic [7:0]   set_unity,
  input  logic [3:0]   set_tag,
  output logic         applied_pulse,
  output logic [7:0]   applied_seq,
  output logic [3:0]   applied_tag,
  output logic         smp_valid,
  output logic         smp_frame,
  output logic         smp_integ,
  output logic [127:0] smp_data,
  output logic [7:0]   smp_unity
);

  localparam int ENGINES = bagworm_pkg::ENGINES;

  // Positions within the 16-cycle sweep. Transform m is captured at positions 0 to 15,
  // copied at position 0 of the next sweep, and read by the lane engine by engine, frame
  // 2m at positions 1 to 8 and frame 2m+1 at 9 to 16.
  localparam logic [3:0] DECIDE_POSITION = 4'd14;
  localparam logic [3:0] COPY_POSITION = 4'd0;
  localparam int         LANE_LATENCY = 4;
  localparam logic [3:0] EMIT_EVEN_POSITION = 4'(1 + LANE_LATENCY + ENGINES - 1);
  localparam logic [3:0] EMIT_ODD_POSITION = 4'(EMIT_EVEN_POSITION + ENGINES);

  typedef struct packed {
    logic [31:0] low;                      // Z[c]
    logic [31:0] high;                     // Z[(32-c) mod 32]
    logic [3:0]  shift;
    logic        odd_channel;
  } entry_t;

  logic [31:0]        applied_chan;
  logic [31:0]        applied_shift;
  logic               tag_valid;
  logic               tag_frame;
  logic               tag_integ;
  logic               tag_applied;
  logic [7:0]         tag_unity;
  logic [3:0]         tag_set_tag;
  logic [3:0]         low_position [ENGINES];
  logic [3:0]         high_position [ENGINES];
  logic               high_from_low [ENGINES];
  logic [31:0]        captured_low [ENGINES];
  logic [31:0]        captured_high [ENGINES];
  logic [31:0]        copied_shift;
  logic [7:0]         copied_odd;
  entry_t             entries [ENGINES];
  logic [3:0]         lane_index;
  logic               odd_frame;
  logic [3:0]         shift_line [2];
  logic signed [16:0] channel_re;
  logic signed [16:0] channel_im;
  logic signed [7:0]  sample_re;
  logic signed [7:0]  sample_im;
  logic [15:0]        staging [ENGINES-1];
  logic               emit_even;
  logic               emit_odd;
  logic               emitting;
  logic [7:0]         integ_count;

  function automatic logic [3:0] bit_reverse(logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // CONTROL
  bin_select_control #(
    .DECISIONS_SKIPPED (DECISIONS_SKIPPED)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .decide        (sweep_position == DECIDE_POSITION),
    .set_store     (set_store),
    .set_chan      (set_chan),
    .set_shift     (set_shift),
    .set_integ     (set_integ),
    .set_unity     (set_unity),
    .set_tag       (set_tag),
    .applied_chan  (applied_chan),
    .applied_shift (applied_shift),
    .tag_valid     (tag_valid),
    .tag_frame     (tag_frame),
    .tag_integ     (tag_integ),
    .tag_applied   (tag_applied),
    .tag_unity     (tag_unity),
    .tag_set_tag   (tag_set_tag)
  );

  // CAPTURE
  // Z[c] is the low bin at q = bitrev(c). Z[32-c] is the high bin at q = bitrev(16-c),
  // except for channel 0, which pairs Z[0] with itself.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      low_position[e] <= bit_reverse(applied_chan[4*e +: 4]);
      high_position[e] <= bit_reverse(4'd0 - applied_chan[4*e +: 4]);
      high_from_low[e] <= (applied_chan[4*e +: 4] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (sweep_position == low_position[e]) begin
        captured_low[e] <= bin_low;
      end
      if (sweep_position == high_position[e]) begin
        captured_high[e] <= high_from_low[e] ? bin_low : bin_high;
      end
    end
  end

  // COPY
  // The capture of the next transform starts in the cycle after the copy, so every engine
  // is read from the copy, which turns by one engine a cycle.
  always_ff @(posedge clk) begin
    if (sweep_position == COPY_POSITION) begin
      copied_shift <= applied_shift;
      for (int e = 0; e < ENGINES; e++) begin
        copied_odd[e] <= applied_chan[4*e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (sweep_position == COPY_POSITION) begin
        entries[e] <= '{low: captured_low[e], high: captured_high[e],
                        shift: copied_shift[4*e +: 4], odd_channel: copied_odd[e]};
      end else begin
        entries[e] <= entries[(e + 1) % ENGINES];
      end
    end
  end

  // LANE
  assign lane_index = sweep_position - 4'd1;
  assign odd_frame = lane_index[3];

  separation u_separation (
    .clk        (clk),
    .bin_low    (entries[0].low),
    .bin_high   (entries[0].high),
    .odd_frame  (odd_frame),
    .negate     (odd_frame && entries[0].odd_channel),
    .channel_re (channel_re),
    .channel_im (channel_im)
  );

  always_ff @(posedge clk) begin
    shift_line[0] <= entries[0].shift;
    shift_line[1] <= shift_line[0];
  end

  bin_select_requantizer u_requantizer_re (
    .clk    (clk),
    .value  (channel_re),
    .shift  (shift_line[1]),
    .sample (sample_re)
  );

  bin_select_requantizer u_requantizer_im (
    .clk    (clk),
    .value  (channel_im),
    .shift  (shift_line[1]),
    .sample (sample_im)
  );

  always_ff @(posedge clk) begin
    staging[ENGINES-2] <= {sample_im, sample_re};
    for (int e = 0; e < ENGINES - 2; e++) begin
      staging[e] <= staging[e+1];
    end
  end

  // OUTPUT REGISTER
  assign emit_even = (sweep_position == EMIT_EVEN_POSITION) && tag_valid;
  assign emit_odd = (sweep_position == EMIT_ODD_POSITION) && emitting;

  always_ff @(posedge clk) begin
    if (emit_even || emit_odd) begin
      for (int e = 0; e < ENGINES - 1; e++) begin
        smp_data[16*e +: 16] <= staging[e];
      end
      smp_data[16*(ENGINES-1) +: 16] <= {sample_im, sample_re};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
      smp_integ <= 1'b0;
      smp_unity <= 8'hFF;
      emitting <= 1'b0;
      integ_count <= 8'd0;
      applied_pulse <= 1'b0;
      applied_seq <= 8'd0;
      applied_tag <= 4'd0;
    end else begin
      smp_valid <= emit_even || emit_odd;
      smp_frame <= emit_even && tag_frame;
      smp_integ <= emit_even && tag_integ;
      applied_pulse <= emit_even && tag_integ && tag_applied;
      if (emit_even) begin
        smp_unity <= tag_unity;
        emitting <= 1'b1;
      end
      if (emit_even && tag_integ) begin
        integ_count <= integ_count + 8'd1;
        if (tag_applied) begin
          applied_seq <= integ_count;
          applied_tag <= tag_set_tag;
        end
      end
    end
  end

endmodule
