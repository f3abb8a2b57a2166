// Transform read stage: SRAM words in, butterfly operands and detected bins out.
module fft_read_stage (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [127:0]             ct_rdata,
  input  logic [127:0]             pp0_rdata,
  input  logic [127:0]             pp1_rdata,
  input  logic                     load_upper,      // read data of this cycle goes to the upper word
  input  logic                     load_lower,
  input  logic                     load_detect,
  input  logic                     load_lane,       // input buffer samples 4 to 7
  input  logic [1:0]               load_source,     // 0 u_pp0, 1 u_pp1, 2 u_ct
  input  logic                     issue_valid,
  input  logic [1:0]               issue_index,
  input  logic                     wide,            // distance of 4 or more
  input  logic                     pair_two,        // distance of 2
  output logic                     operand_valid,
  output logic [1:0]               operand_index,
  output logic signed [15:0]       top_re,
  output logic signed [15:0]       top_im,
  output logic signed [15:0]       bottom_re,
  output logic signed [15:0]       bottom_im,
  output logic                     det_valid,
  output logic [bagworm_pkg::FFT_STAGES-2:0] det_bin,
  output logic signed [15:0]       det_re,
  output logic signed [15:0]       det_im,
  output logic                     busy
);

  localparam int BIN_BITS = bagworm_pkg::FFT_STAGES - 1;

  logic [127:0] buffer_word;
  logic [127:0] fetched;
  logic [31:0]  upper [4];
  logic [31:0]  lower [4];
  logic [31:0]  held;
  logic         select_valid;
  logic [1:0]   select_index;
  logic [1:0]   top_slot;
  logic [1:0]   bottom_slot;
  logic [31:0]  top_value;
  logic         detect_word;
  logic         detect_second;
  logic [BIN_BITS-2:0] detect_count;

  // READ DATA
  // An input buffer sample becomes 128 times its 8-bit I and Q.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] sample;
      sample = load_lane ? ct_rdata[64 + 16 * i +: 16] : ct_rdata[16 * i +: 16];
      buffer_word[32 * i +: 16] = {sample[7], sample[7:0], 7'b0};
      buffer_word[32 * i + 16 +: 16] = {sample[15], sample[15:8], 7'b0};
    end
  end

  always_comb begin
    case (load_source)
      2'd0: fetched = pp0_rdata;
      2'd1: fetched = pp1_rdata;
      default: fetched = buffer_word;
    endcase
  end

  // WORD REGISTERS
  // Element 3 of the upper word is kept apart because the next upper word arrives before the fourth butterfly.
  always_ff @(posedge clk) begin
    if (load_upper) begin
      for (int i = 0; i < 4; i++) begin
        upper[i] <= fetched[32 * i +: 32];
      end
    end
    if (load_lower) begin
      for (int i = 0; i < 4; i++) begin
        lower[i] <= fetched[32 * i +: 32];
      end
      held <= upper[3];
    end
  end

  // OPERAND SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= issue_index;
  end

  always_comb begin
    if (wide) begin
      top_slot = select_index;
      bottom_slot = select_index;
    end else if (pair_two) begin
      top_slot = {1'b0, select_index[0]};
      bottom_slot = {1'b1, select_index[0]};
    end else begin
      top_slot = {select_index[0], 1'b0};
      bottom_slot = {select_index[0], 1'b1};
    end
  end

  assign top_value = (wide && select_index == 2'd3) ? held : upper[top_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_index <= select_index;
    top_re <= top_value[15:0];
    top_im <= top_value[31:16];
    bottom_re <= lower[bottom_slot][15:0];
    bottom_im <= lower[bottom_slot][31:16];
  end

  // DETECTION OUTPUT
  // A word holds bin b in element 3 and bin b + N/4 in element 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_word <= 1'b0;
      detect_second <= 1'b0;
      detect_count <= '0;
      det_valid <= 1'b0;
    end else begin
      detect_word <= load_detect;
      detect_second <= detect_word;
      det_valid <= detect_word || detect_second;
      if (detect_second) begin
        detect_count <= detect_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (detect_word) begin
      det_bin <= {1'b0, detect_count};
      det_re <= upper[3][15:0];
      det_im <= upper[3][31:16];
    end else begin
      det_bin <= {1'b1, detect_count};
      det_re <= upper[0][15:0];
      det_im <= upper[0][31:16];
    end
  end

  assign busy = select_valid || operand_valid || detect_word || detect_second || det_valid;

endmodule
