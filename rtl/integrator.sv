// Power accumulation into two banks and gained readout of the finished bank.
module integrator
  import bagworm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 det_valid,
  input  logic [$clog2(FFT_LENGTH / 2)-1:0]    det_bin,
  input  logic signed [15:0]                   det_re,
  input  logic signed [15:0]                   det_im,
  input  logic                                 det_frame_first,
  input  logic                                 det_frame_last,
  input  logic [7:0]                           det_seq,
  input  logic                                 det_unity,

  output logic                                 acc_enable,
  output logic                                 acc_write,
  output logic [7:0]                           acc_addr,
  output logic [127:0]                         acc_wdata,
  input  logic [127:0]                         acc_rdata,

  output logic                                 gain_enable,
  output logic                                 gain_write,
  output logic [7:0]                           gain_addr,
  output logic [31:0]                          gain_wdata,
  input  logic [31:0]                          gain_rdata,

  input  logic                                 rdo_ready,
  output logic                                 rdo_pending,
  output logic                                 rdo_valid,
  output logic                                 rdo_last,
  output logic [63:0]                          rdo_data,
  output logic [7:0]                           rdo_seq,

  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [7:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_done,
  output logic                                 cfg_refused,
  output logic [31:0]                          cfg_rdata,

  output logic                                 sts_overrun
);

  // INPUT REGISTERS
  logic        ready;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      ready <= rdo_ready;
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // ACCUMULATION
  logic         accumulation_bank;
  logic         read_request;
  logic [7:0]   read_address;
  logic         lower_pending;
  logic [7:0]   lower_address;
  logic [127:0] lower_word;
  logic         lower_grant;
  logic         upper_pending;
  logic [7:0]   upper_address;
  logic [127:0] upper_word;
  logic         upper_closing;
  logic         upper_grant;
  logic [7:0]   closing_seq;
  logic         closing_unity;

  integrator_accumulate u_accumulate (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .det_valid       (det_valid),
    .det_bin         (det_bin),
    .det_re          (det_re),
    .det_im          (det_im),
    .det_frame_first (det_frame_first),
    .det_frame_last  (det_frame_last),
    .det_seq         (det_seq),
    .det_unity       (det_unity),
    .bank            (accumulation_bank),
    .read_request    (read_request),
    .read_address    (read_address),
    .acc_rdata       (acc_rdata),
    .lower_pending   (lower_pending),
    .lower_address   (lower_address),
    .lower_word      (lower_word),
    .lower_grant     (lower_grant),
    .upper_pending   (upper_pending),
    .upper_address   (upper_address),
    .upper_word      (upper_word),
    .upper_closing   (upper_closing),
    .upper_grant     (upper_grant),
    .closing_seq     (closing_seq),
    .closing_unity   (closing_unity)
  );

  // READOUT
  logic       handover;
  logic       held;
  logic       reading;
  logic       access_busy;
  logic       readout_request;
  logic [7:0] readout_address;
  logic       readout_grant;
  logic       readout_gain_request;
  logic [7:0] readout_gain_address;

  readout u_readout (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ready          (ready),
    .handover       (handover),
    .handover_bank  (accumulation_bank),
    .handover_seq   (closing_seq),
    .handover_unity (closing_unity),
    .held           (held),
    .reading        (reading),
    .access_busy    (access_busy),
    .acc_request    (readout_request),
    .acc_address    (readout_address),
    .acc_grant      (readout_grant),
    .acc_rdata      (acc_rdata),
    .gain_request   (readout_gain_request),
    .gain_address   (readout_gain_address),
    .gain_rdata     (gain_rdata),
    .rdo_pending    (rdo_pending),
    .rdo_valid      (rdo_valid),
    .rdo_last       (rdo_last),
    .rdo_data       (rdo_data),
    .rdo_seq        (rdo_seq)
  );

  // ACCUMULATOR PORT
  // Order of service: accumulation read, lower word write, upper word write, readout.
  // The accumulation reads at a fixed distance from its bins and never waits, and a
  // write waits at most two cycles, which its word register covers.
  assign lower_grant = lower_pending && !read_request;
  assign upper_grant = upper_pending && !lower_pending && !read_request;
  assign readout_grant = !upper_pending && !lower_pending && !read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_enable <= read_request || lower_pending || upper_pending || readout_request;
      acc_write <= lower_grant || upper_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      acc_addr <= read_address;
    end else if (lower_pending) begin
      acc_addr <= lower_address;
    end else if (upper_pending) begin
      acc_addr <= upper_address;
    end else begin
      acc_addr <= readout_address;
    end

    if (lower_pending) begin
      acc_wdata <= lower_word;
    end else begin
      acc_wdata <= upper_word;
    end
  end

  // BANKS
  // An integration is complete when its last word write is granted. The bank passes to
  // the readout if the readout holds no bank, else the integration is dropped and the
  // next one fills the same bank again.
  logic complete;

  assign complete = upper_grant && upper_closing;
  assign handover = complete && !held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulation_bank <= 1'b0;
      sts_overrun <= 1'b0;
    end else begin
      if (handover) begin
        accumulation_bank <= !accumulation_bank;
      end
      sts_overrun <= complete && held;
    end
  end

  // GAIN ACCESS
  // An access is refused while a spectrum is read. Otherwise it takes the gain SRAM, and
  // the readout does not start until the access is done.
  logic access_accept;
  logic access_refuse;
  logic access_issued;                        // the SRAM inputs hold the access
  logic access_read_returned;                 // the read data of the access is valid

  assign access_accept = access_valid && !reading;
  assign access_refuse = access_valid && reading;
  assign access_busy = access_valid || access_issued || access_read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_issued <= 1'b0;
      access_read_returned <= 1'b0;
      cfg_done <= 1'b0;
      cfg_refused <= 1'b0;
    end else begin
      access_issued <= access_accept;
      access_read_returned <= access_issued && !gain_write;
      cfg_done <= access_refuse || (access_issued && gain_write) || access_read_returned;
      cfg_refused <= access_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (access_read_returned) begin
      cfg_rdata <= gain_rdata;
    end
  end

  // GAIN PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_enable <= 1'b0;
      gain_write <= 1'b0;
    end else begin
      gain_enable <= access_accept || readout_gain_request;
      gain_write <= access_accept && access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_accept) begin
      gain_addr <= access_address;
    end else begin
      gain_addr <= readout_gain_address;
    end
    gain_wdata <= access_data;
  end

endmodule
