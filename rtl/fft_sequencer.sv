// Transform sequencer: stage order, SRAM ports, butterfly issue and the detection pass.
module fft_sequencer (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              frame_done,       // last word of a frame is written at the next edge
  input  logic                              done_half,
  input  logic                              done_first,
  input  logic                              done_last,
  input  logic [7:0]                        done_seq,
  input  logic                              done_unity,
  input  logic                              write_slot,       // the corner turn owns u_ct at the next edge
  output logic                              ct_read,
  output logic [7:0]                        ct_read_address,
  output logic                              pp0_enable,
  output logic                              pp0_write,
  output logic [7:0]                        pp0_addr,
  output logic                              pp1_enable,
  output logic                              pp1_write,
  output logic [7:0]                        pp1_addr,
  output logic                              load_upper,
  output logic                              load_lower,
  output logic                              load_detect,
  output logic                              load_lane,
  output logic [1:0]                        load_source,
  output logic                              issue_valid,
  output logic [1:0]                        issue_index,
  output logic [bagworm_pkg::FFT_STAGES-2:0] twiddle_index,
  output logic                              wide,
  output logic                              pair_two,
  input  logic                              write_upper,
  input  logic                              write_lower,
  input  logic                              write_word,
  input  logic                              datapath_busy,
  output logic                              det_frame_first,
  output logic                              det_frame_last,
  output logic [7:0]                        det_seq,
  output logic                              det_unity,
  output logic                              clock_enable     // transform clock runs in the next cycle
);

  localparam int STAGES = bagworm_pkg::FFT_STAGES;
  localparam int COUNT_BITS = STAGES - 1;                  // butterflies of one stage
  localparam int WORD_BITS = STAGES - 2;                   // words of one frame in u_pp0 and u_pp1
  localparam int GROUP_BITS = STAGES - 3;                  // groups of four butterflies
  localparam logic [3:0] LAST_STAGE = 4'(STAGES - 1);
  localparam logic DETECT_PP1 = LAST_STAGE[0];             // the SRAM that the last stage writes

  typedef enum logic [2:0] {
    IDLE,
    BUTTERFLY,
    DRAIN,
    DETECT,
    FLUSH
  } phase_t;

  phase_t                phase;
  logic [3:0]            stage;
  logic [COUNT_BITS-1:0] count;
  logic [GROUP_BITS-1:0] word_mask;      // distance in words minus one
  logic [WORD_BITS-1:0]  word_step;      // distance in words
  logic [COUNT_BITS-1:0] twiddle_step;   // 2**stage, zero in the last stage
  logic [WORD_BITS-1:0]  write_count;
  logic                  half;
  logic [1:0]            issue_left;

  logic                  read_slot;
  logic                  read_buffer;
  logic                  stall;
  logic                  advance;
  logic                  issue_read;
  logic                  read_pp1;
  logic [WORD_BITS-1:0]  upper_read;
  logic [WORD_BITS-1:0]  pp_read_address;
  logic [WORD_BITS-1:0]  upper_write;
  logic [WORD_BITS-1:0]  pp_write_address;
  logic                  write_any;
  logic                  empty;
  logic                  trigger;
  logic                  stage_start;

  logic                  read_valid [2];
  logic                  read_upper [2];
  logic                  read_lower [2];
  logic                  read_detect [2];
  logic                  read_lane [2];
  logic [1:0]            read_source [2];

  function automatic logic [WORD_BITS-1:0] spread(logic [GROUP_BITS-1:0] group, logic [GROUP_BITS-1:0] mask);
    spread = {group & ~mask, 1'b0} | {1'b0, group & mask};
  endfunction

  function automatic logic [WORD_BITS-1:0] reverse(logic [WORD_BITS-1:0] word);
    for (int i = 0; i < WORD_BITS; i++) begin
      reverse[i] = word[WORD_BITS - 1 - i];
    end
  endfunction

  // STAGE MODE
  assign stage_start = phase == DRAIN && empty;
  assign wide = word_step != '0;
  assign pair_two = twiddle_step[COUNT_BITS-1];

  // READ ISSUE
  always_comb begin
    case (phase)
      BUTTERFLY: read_slot = wide ? !count[1] : !count[0];
      DETECT: read_slot = !count[0];
      default: read_slot = 1'b0;
    endcase
  end

  assign read_buffer = phase == BUTTERFLY && stage == 4'd0;
  assign stall = read_buffer && read_slot && write_slot;
  assign advance = (phase == BUTTERFLY || phase == DETECT) && !stall;
  assign issue_read = read_slot && !stall;
  assign read_pp1 = (phase == DETECT) ? DETECT_PP1 : !stage[0];

  assign upper_read = spread(count[COUNT_BITS-1:2], word_mask);

  always_comb begin
    if (phase == DETECT) begin
      pp_read_address = reverse(count[COUNT_BITS-1:1]);
    end else if (wide) begin
      pp_read_address = count[0] ? (upper_read | word_step) : upper_read;
    end else begin
      pp_read_address = count[COUNT_BITS-1:1];
    end
  end

  assign ct_read = read_buffer && issue_read;
  assign ct_read_address = 8'({half, count[0], count[COUNT_BITS-1:3]});

  // READ TOKENS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= issue_read;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_upper[0] <= phase == DETECT || !wide || !count[0];
    read_lower[0] <= phase == BUTTERFLY && (!wide || count[0]);
    read_detect[0] <= phase == DETECT;
    read_lane[0] <= count[2];
    if (read_buffer) begin
      read_source[0] <= 2'd2;
    end else begin
      read_source[0] <= {1'b0, read_pp1};
    end
    read_upper[1] <= read_upper[0];
    read_lower[1] <= read_lower[0];
    read_detect[1] <= read_detect[0];
    read_lane[1] <= read_lane[0];
    read_source[1] <= read_source[0];
  end

  assign load_upper = read_valid[1] && read_upper[1];
  assign load_lower = read_valid[1] && read_lower[1];
  assign load_detect = read_valid[1] && read_detect[1];
  assign load_lane = read_lane[1];
  assign load_source = read_source[1];

  // BUTTERFLY ISSUE
  // The run of a group starts when its last read is at the SRAM, so the operands meet their twiddle.
  assign trigger = read_valid[0] && read_lower[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_left <= 2'd0;
      issue_index <= 2'd0;
    end else if (trigger) begin
      issue_valid <= 1'b1;
      issue_left <= wide ? 2'd3 : 2'd1;
      issue_index <= 2'd0;
    end else if (issue_left != 2'd0) begin
      issue_valid <= 1'b1;
      issue_left <= issue_left - 1'b1;
      issue_index <= issue_index + 1'b1;
    end else begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE || stage_start) begin
      twiddle_index <= '0;
    end else if (issue_valid) begin
      twiddle_index <= twiddle_index + twiddle_step;
    end
  end

  // WRITE ADDRESS
  assign write_any = write_upper || write_lower || write_word;
  assign upper_write = spread(write_count[GROUP_BITS-1:0], word_mask);

  always_comb begin
    if (write_upper) begin
      pp_write_address = upper_write;
    end else if (write_lower) begin
      pp_write_address = upper_write | word_step;
    end else begin
      pp_write_address = write_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE || stage_start) begin
      write_count <= '0;
    end else if (write_lower || write_word) begin
      write_count <= write_count + 1'b1;
    end
  end

  // PING-PONG PORTS
  // Stage s writes u_pp0 for even s and u_pp1 for odd s and reads the other one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp0_enable <= 1'b0;
      pp0_write <= 1'b0;
      pp1_enable <= 1'b0;
      pp1_write <= 1'b0;
    end else begin
      pp0_enable <= (write_any && !stage[0]) || (issue_read && !read_buffer && !read_pp1);
      pp0_write <= write_any && !stage[0];
      pp1_enable <= (write_any && stage[0]) || (issue_read && !read_buffer && read_pp1);
      pp1_write <= write_any && stage[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_any && !stage[0]) begin
      pp0_addr <= 8'(pp_write_address);
    end else if (issue_read && !read_buffer && !read_pp1) begin
      pp0_addr <= 8'(pp_read_address);
    end
    if (write_any && stage[0]) begin
      pp1_addr <= 8'(pp_write_address);
    end else if (issue_read && !read_buffer && read_pp1) begin
      pp1_addr <= 8'(pp_read_address);
    end
  end

  // PHASES
  assign empty = !read_valid[0] && !read_valid[1] && !issue_valid && issue_left == 2'd0
               && !pp0_enable && !pp1_enable && !datapath_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      stage <= 4'd0;
      count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (frame_done) begin
            phase <= BUTTERFLY;
            stage <= 4'd0;
            count <= '0;
          end
        end
        BUTTERFLY: begin
          if (advance) begin
            count <= count + 1'b1;
            if (&count) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (empty && stage == LAST_STAGE) begin
            phase <= DETECT;
          end else if (empty) begin
            phase <= BUTTERFLY;
            stage <= stage + 1'b1;
          end
        end
        DETECT: begin
          count <= count + 1'b1;
          if (&count) begin
            phase <= FLUSH;
          end
        end
        default: begin
          if (empty) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      half <= done_half;
      word_mask <= '1;
      word_step <= WORD_BITS'(1) << GROUP_BITS;
      twiddle_step <= COUNT_BITS'(1);
    end else if (stage_start) begin
      word_mask <= word_mask >> 1;
      word_step <= word_step >> 1;
      twiddle_step <= twiddle_step << 1;
    end
  end

  // DETECTION TAGS
  always_ff @(posedge clk) begin
    if (stage_start && stage == LAST_STAGE) begin
      det_frame_first <= done_first;
      det_frame_last <= done_last;
      det_seq <= done_seq;
      det_unity <= done_unity;
    end
  end

  // TRANSFORM CLOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= (phase == IDLE) ? frame_done : !(phase == FLUSH && empty);
    end
  end

  // CHECKS
  // The checks start after the first reset, since the state is random before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!frame_done || phase == IDLE)
        else $error("transform of the previous frame still runs when the next frame is complete");
      assert (!(trigger && issue_left != 2'd0))
        else $error("butterfly runs overlap");
      assert (!(write_any && issue_read && !read_buffer && (read_pp1 == stage[0])))
        else $error("read and write meet on one ping-pong SRAM");
    end
  end

endmodule
