// Detection and read-modify-write accumulation of one bank, two words per 8 bins.
module integrator_accumulate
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

  input  logic                                 bank,              // bank that this integration fills
  output logic                                 read_request,      // read read_address in the next cycle
  output logic [7:0]                           read_address,
  input  logic [127:0]                         acc_rdata,

  output logic                                 lower_pending,     // word of bins below N/4 waits for its write
  output logic [7:0]                           lower_address,
  output logic [127:0]                         lower_word,
  input  logic                                 lower_grant,
  output logic                                 upper_pending,     // word of bins from N/4 up
  output logic [7:0]                           upper_address,
  output logic [127:0]                         upper_word,
  output logic                                 upper_closing,     // the pending word is the last of an integration
  input  logic                                 upper_grant,

  output logic [7:0]                           closing_seq,
  output logic                                 closing_unity
);

  localparam int BIN_BITS = $clog2(FFT_LENGTH / 2);
  localparam int HALF_BIT = BIN_BITS - 1;             // set for bins from N/4 up

  // INPUT REGISTER
  logic                 bin_valid;
  logic [BIN_BITS-1:0]  bin;
  logic signed [15:0]   bin_re;
  logic signed [15:0]   bin_im;
  logic                 frame_first;
  logic                 frame_last;
  logic [7:0]           frame_seq;
  logic                 frame_unity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin <= det_bin;
    bin_re <= det_re;
    bin_im <= det_im;
    frame_first <= det_frame_first;
    frame_last <= det_frame_last;
    frame_seq <= det_seq;
    frame_unity <= det_unity;
  end

  // CLOSING TAGS
  logic closing_bin;

  assign closing_bin = bin_valid && frame_last && bin == BIN_BITS'(FFT_LENGTH / 2 - 1);

  always_ff @(posedge clk) begin
    if (closing_bin) begin
      closing_seq <= frame_seq;
      closing_unity <= frame_unity;
    end
  end

  // WORD READS
  // Lane 0 of each word arrives first, so its bin fetches the old word. A first frame
  // adds to zero and reads nothing.
  logic [7:0] bin_address;

  assign bin_address = 8'({bank, bin[BIN_BITS-1:2]});
  assign read_request = bin_valid && !frame_first && bin[1:0] == 2'd0;
  assign read_address = bin_address;

  // DATAPATH CLOCK GATE
  logic [4:1] stage_valid;
  logic       datapath_enable;
  logic       datapath_clk;

  assign datapath_enable = bin_valid || |stage_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // POWER
  logic [31:0] power;

  power_detect u_power_detect (
    .clk   (datapath_clk),
    .re    (bin_re),
    .im    (bin_im),
    .power (power)
  );

  // BIN TAGS
  logic [1:0] stage_lane    [4:1];
  logic       stage_upper   [4:1];
  logic [7:0] stage_address [4:1];
  logic       stage_first   [4:1];
  logic       stage_closing [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], bin_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane[1] <= bin[1:0];
    stage_upper[1] <= bin[HALF_BIT];
    stage_address[1] <= bin_address;
    stage_first[1] <= frame_first;
    stage_closing[1] <= closing_bin;
    for (int s = 2; s <= 4; s++) begin
      stage_lane[s] <= stage_lane[s-1];
      stage_upper[s] <= stage_upper[s-1];
      stage_address[s] <= stage_address[s-1];
      stage_first[s] <= stage_first[s-1];
      stage_closing[s] <= stage_closing[s-1];
    end
  end

  // OLD WORDS
  logic read_issued;
  logic read_upper_issued;
  logic read_returned;
  logic read_upper_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_request;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_upper_issued <= bin[HALF_BIT];
    read_upper_returned <= read_upper_issued;
  end

  logic [127:0] old_lower_word;
  logic [127:0] old_upper_word;

  always_ff @(posedge datapath_clk) begin
    if (read_returned && !read_upper_returned) begin
      old_lower_word <= acc_rdata;
    end
    if (read_returned && read_upper_returned) begin
      old_upper_word <= acc_rdata;
    end
  end

  // SUM
  logic [127:0] old_word;
  logic [31:0]  old_lane;
  logic [31:0]  addend;
  logic [32:0]  sum;

  assign old_word = stage_upper[3] ? old_upper_word : old_lower_word;
  assign old_lane = old_word[32*stage_lane[3] +: 32];
  assign addend = stage_first[3] ? 32'd0 : old_lane;

  always_ff @(posedge datapath_clk) begin
    sum <= {1'b0, addend} + {1'b0, power};
  end

  // SATURATION
  logic [31:0] total;

  assign total = sum[32] ? '1 : sum[31:0];

  // Each lane is written under its own decode, because a part-select write at a variable position becomes a
  // shift by a negative amount in the netlist form, which Verilator simulates wrongly.
  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stage_valid[4] && !stage_upper[4] && stage_lane[4] == 2'(lane)) begin
        lower_word[32 * lane +: 32] <= total;
      end
      if (stage_valid[4] && stage_upper[4] && stage_lane[4] == 2'(lane)) begin
        upper_word[32 * lane +: 32] <= total;
      end
    end
  end

  // WORD WRITES
  logic word_complete;

  assign word_complete = stage_valid[4] && stage_lane[4] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_pending <= 1'b0;
      upper_pending <= 1'b0;
      upper_closing <= 1'b0;
    end else begin
      if (word_complete && !stage_upper[4]) begin
        lower_pending <= 1'b1;
      end else if (lower_grant) begin
        lower_pending <= 1'b0;
      end
      if (word_complete && stage_upper[4]) begin
        upper_pending <= 1'b1;
        upper_closing <= stage_closing[4];
      end else if (upper_grant) begin
        upper_pending <= 1'b0;
        upper_closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete && !stage_upper[4]) begin
      lower_address <= stage_address[4];
    end
    if (word_complete && stage_upper[4]) begin
      upper_address <= stage_address[4];
    end
  end

endmodule
