// Zoom engine: corner turn, fine transform, detection and integration of one coarse channel.
module zoom_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic        smp_integ,
  input  logic [15:0] smp_data,
  input  logic        cfg_unity,
  output logic        rdo_pending,
  input  logic        rdo_ready,
  output logic        rdo_valid,
  output logic        rdo_last,
  output logic [63:0] rdo_data,
  output logic [7:0]  rdo_seq,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        cfg_refused,
  output logic [31:0] cfg_rdata,
  output logic        sts_overrun,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BIN_BITS = bagworm_pkg::FFT_STAGES - 1;

  logic               reset_n;
  logic               sample_valid;
  logic               sample_frame;
  logic               sample_integ;
  logic [15:0]        sample_data;
  logic               sample_unity;

  logic               write_slot;
  logic               frame_done;
  logic               done_half;
  logic               done_first;
  logic               done_last;
  logic [7:0]         done_seq;
  logic               done_unity;

  logic               ct_read;
  logic [7:0]         ct_read_address;
  logic               ct_enable;
  logic               ct_write;
  logic [7:0]         ct_addr;
  logic [127:0]       ct_wdata;
  logic [127:0]       ct_rdata;
  logic               pp0_enable;
  logic               pp0_write;
  logic [7:0]         pp0_addr;
  logic [127:0]       pp0_rdata;
  logic               pp1_enable;
  logic               pp1_write;
  logic [7:0]         pp1_addr;
  logic [127:0]       pp1_rdata;
  logic [127:0]       pp_wdata;

  logic               load_upper;
  logic               load_lower;
  logic               load_detect;
  logic               load_lane;
  logic [1:0]         load_source;
  logic               issue_valid;
  logic [1:0]         issue_index;
  logic [BIN_BITS-1:0] twiddle_index;
  logic               wide;
  logic               pair_two;
  logic               write_upper;
  logic               write_lower;
  logic               write_word;
  logic               clock_enable;
  logic               transform_clk;

  logic               operand_valid;
  logic [1:0]         operand_index;
  logic signed [15:0] top_re;
  logic signed [15:0] top_im;
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic               result_valid;
  logic [1:0]         result_index;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic               read_busy;
  logic               butterfly_busy;
  logic               write_busy;

  logic               det_valid;
  logic [BIN_BITS-1:0] det_bin;
  logic signed [15:0] det_re;
  logic signed [15:0] det_im;
  logic               det_frame_first;
  logic               det_frame_last;
  logic [7:0]         det_seq;
  logic               det_unity;

  logic               acc_enable;
  logic               acc_write;
  logic [7:0]         acc_addr;
  logic [127:0]       acc_wdata;
  logic [127:0]       acc_rdata;
  logic               gain_enable;
  logic               gain_write;
  logic [7:0]         gain_addr;
  logic [31:0]        gain_wdata;
  logic [31:0]        gain_rdata;

  // INPUT REGISTERS
  // The registered reset is the reset of every engine register.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    sample_valid <= smp_valid;
    sample_frame <= smp_frame;
    sample_integ <= smp_integ;
    sample_data <= smp_data;
    sample_unity <= cfg_unity;
  end

  // CORNER TURN
  corner_turn u_corner_turn (
    .clk          (clk),
    .rst_n        (reset_n),
    .sample_valid (sample_valid),
    .sample_frame (sample_frame),
    .sample_integ (sample_integ),
    .sample_data  (sample_data),
    .sample_unity (sample_unity),
    .read_request (ct_read),
    .read_address (ct_read_address),
    .write_slot   (write_slot),
    .ct_enable    (ct_enable),
    .ct_write     (ct_write),
    .ct_addr      (ct_addr),
    .ct_wdata     (ct_wdata),
    .frame_done   (frame_done),
    .done_half    (done_half),
    .done_first   (done_first),
    .done_last    (done_last),
    .done_seq     (done_seq),
    .done_unity   (done_unity)
  );

  sram_256x128 u_ct (
    .clk    (clk),
    .enable (ct_enable),
    .write  (ct_write),
    .addr   (ct_addr),
    .wdata  (ct_wdata),
    .rdata  (ct_rdata)
  );

  // TRANSFORM CONTROL
  fft_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .frame_done      (frame_done),
    .done_half       (done_half),
    .done_first      (done_first),
    .done_last       (done_last),
    .done_seq        (done_seq),
    .done_unity      (done_unity),
    .write_slot      (write_slot),
    .ct_read         (ct_read),
    .ct_read_address (ct_read_address),
    .pp0_enable      (pp0_enable),
    .pp0_write       (pp0_write),
    .pp0_addr        (pp0_addr),
    .pp1_enable      (pp1_enable),
    .pp1_write       (pp1_write),
    .pp1_addr        (pp1_addr),
    .load_upper      (load_upper),
    .load_lower      (load_lower),
    .load_detect     (load_detect),
    .load_lane       (load_lane),
    .load_source     (load_source),
    .issue_valid     (issue_valid),
    .issue_index     (issue_index),
    .twiddle_index   (twiddle_index),
    .wide            (wide),
    .pair_two        (pair_two),
    .write_upper     (write_upper),
    .write_lower     (write_lower),
    .write_word      (write_word),
    .datapath_busy   (read_busy || butterfly_busy || write_busy),
    .det_frame_first (det_frame_first),
    .det_frame_last  (det_frame_last),
    .det_seq         (det_seq),
    .det_unity       (det_unity),
    .clock_enable    (clock_enable)
  );

  // The datapath registers stop between transforms and run during reset, so that their valid flags clear.
  clock_gate u_transform_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  // TRANSFORM DATAPATH
  fft_read_stage u_read_stage (
    .clk           (transform_clk),
    .rst_n         (reset_n),
    .ct_rdata      (ct_rdata),
    .pp0_rdata     (pp0_rdata),
    .pp1_rdata     (pp1_rdata),
    .load_upper    (load_upper),
    .load_lower    (load_lower),
    .load_detect   (load_detect),
    .load_lane     (load_lane),
    .load_source   (load_source),
    .issue_valid   (issue_valid),
    .issue_index   (issue_index),
    .wide          (wide),
    .pair_two      (pair_two),
    .operand_valid (operand_valid),
    .operand_index (operand_index),
    .top_re        (top_re),
    .top_im        (top_im),
    .bottom_re     (bottom_re),
    .bottom_im     (bottom_im),
    .det_valid     (det_valid),
    .det_bin       (det_bin),
    .det_re        (det_re),
    .det_im        (det_im),
    .busy          (read_busy)
  );

  fft_twiddle_rom u_twiddle_rom (
    .clk        (transform_clk),
    .index      (twiddle_index),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  fft_butterfly u_butterfly (
    .clk           (transform_clk),
    .rst_n         (reset_n),
    .in_valid      (operand_valid),
    .in_index      (operand_index),
    .top_re        (top_re),
    .top_im        (top_im),
    .bottom_re     (bottom_re),
    .bottom_im     (bottom_im),
    .twiddle_re    (twiddle_re),
    .twiddle_im    (twiddle_im),
    .out_valid     (result_valid),
    .out_index     (result_index),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .busy          (butterfly_busy)
  );

  fft_write_stage u_write_stage (
    .clk           (transform_clk),
    .rst_n         (reset_n),
    .in_valid      (result_valid),
    .in_index      (result_index),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .wide          (wide),
    .pair_two      (pair_two),
    .write_upper   (write_upper),
    .write_lower   (write_lower),
    .write_word    (write_word),
    .wdata         (pp_wdata),
    .busy          (write_busy)
  );

  sram_256x128 u_pp0 (
    .clk    (clk),
    .enable (pp0_enable),
    .write  (pp0_write),
    .addr   (pp0_addr),
    .wdata  (pp_wdata),
    .rdata  (pp0_rdata)
  );

  sram_256x128 u_pp1 (
    .clk    (clk),
    .enable (pp1_enable),
    .write  (pp1_write),
    .addr   (pp1_addr),
    .wdata  (pp_wdata),
    .rdata  (pp1_rdata)
  );

  // DETECTION AND INTEGRATION
  integrator u_integrator (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_bin         (det_bin),
    .det_re          (det_re),
    .det_im          (det_im),
    .det_frame_first (det_frame_first),
    .det_frame_last  (det_frame_last),
    .det_seq         (det_seq),
    .det_unity       (det_unity),
    .acc_enable      (acc_enable),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .gain_enable     (gain_enable),
    .gain_write      (gain_write),
    .gain_addr       (gain_addr),
    .gain_wdata      (gain_wdata),
    .gain_rdata      (gain_rdata),
    .rdo_ready       (rdo_ready),
    .rdo_pending     (rdo_pending),
    .rdo_valid       (rdo_valid),
    .rdo_last        (rdo_last),
    .rdo_data        (rdo_data),
    .rdo_seq         (rdo_seq),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_refused     (cfg_refused),
    .cfg_rdata       (cfg_rdata),
    .sts_overrun     (sts_overrun)
  );

  sram_256x128 u_acc (
    .clk    (clk),
    .enable (acc_enable),
    .write  (acc_write),
    .addr   (acc_addr),
    .wdata  (acc_wdata),
    .rdata  (acc_rdata)
  );

  sram_256x32 u_gain (
    .clk    (clk),
    .enable (gain_enable),
    .write  (gain_write),
    .addr   (gain_addr),
    .wdata  (gain_wdata),
    .rdata  (gain_rdata)
  );

  // SCAN
  assign scan_out = '0;

endmodule
