// Coarse channelizer: ADC capture, window, 32-point transform and bin select.
module channelizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,            // unused in RTL (scan is stitched by the flow)
  input  logic [15:0]  adc_data,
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

  // Cycles from the capture register to the window output and from the transform input
  // to its output. Transform m takes pairs 16m to 16m+23 and its first slot is the
  // capture of pair 16m+16. Its first bin pair leaves 15 slots after that slot.
  localparam int WINDOW_LATENCY = 3;
  localparam int FFT_LATENCY = 6;
  localparam int FIRST_SWEEP = 16 + WINDOW_LATENCY + FFT_LATENCY + 15;
  localparam int DECISIONS_SKIPPED = (FIRST_SWEEP - 2) / 16;

  logic signed [7:0]  sample_early;
  logic signed [7:0]  sample_late;
  logic [3:0]         pair_slot;
  logic signed [15:0] window_upper_re;
  logic signed [15:0] window_upper_im;
  logic signed [15:0] window_lower_re;
  logic signed [15:0] window_lower_im;
  logic [3:0]         sweep_position;
  logic [31:0]        bin_low;
  logic [31:0]        bin_high;

  adc_capture u_adc_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_data     (adc_data),
    .sample_early (sample_early),
    .sample_late  (sample_late),
    .pair_slot    (pair_slot)
  );

  window u_window (
    .clk          (clk),
    .sample_early (sample_early),
    .sample_late  (sample_late),
    .pair_slot    (pair_slot),
    .upper_re     (window_upper_re),
    .upper_im     (window_upper_im),
    .lower_re     (window_lower_re),
    .lower_im     (window_lower_im)
  );

  coarse_fft u_coarse_fft (
    .clk         (clk),
    .slot        (pair_slot - 4'(WINDOW_LATENCY)),
    .upper_re    (window_upper_re),
    .upper_im    (window_upper_im),
    .lower_re    (window_lower_re),
    .lower_im    (window_lower_im),
    .output_slot (sweep_position),
    .bin_low     (bin_low),
    .bin_high    (bin_high)
  );

  bin_select #(
    .DECISIONS_SKIPPED (DECISIONS_SKIPPED)
  ) u_bin_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_position (sweep_position),
    .bin_low        (bin_low),
    .bin_high       (bin_high),
    .set_store      (set_store),
    .set_chan       (set_chan),
    .set_shift      (set_shift),
    .set_integ      (set_integ),
    .set_unity      (set_unity),
    .set_tag        (set_tag),
    .applied_pulse  (applied_pulse),
    .applied_seq    (applied_seq),
    .applied_tag    (applied_tag),
    .smp_valid      (smp_valid),
    .smp_frame      (smp_frame),
    .smp_integ      (smp_integ),
    .smp_data       (smp_data),
    .smp_unity      (smp_unity)
  );

endmodule
