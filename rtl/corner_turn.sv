// Corner turn: packs samples into input buffer words and tags each frame with its integration.
module corner_turn (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic         sample_frame,
  input  logic         sample_integ,
  input  logic [15:0]  sample_data,
  input  logic         sample_unity,
  input  logic         read_request,      // transform read, never in a write slot
  input  logic [7:0]   read_address,
  output logic         write_slot,        // a word write takes u_ct at the next edge
  output logic         ct_enable,
  output logic         ct_write,
  output logic [7:0]   ct_addr,
  output logic [127:0] ct_wdata,
  output logic         frame_done,        // the last word of a frame is written at the next edge
  output logic         done_half,
  output logic         done_first,
  output logic         done_last,
  output logic [7:0]   done_seq,
  output logic         done_unity
);

  localparam int STAGES = bagworm_pkg::FFT_STAGES;
  localparam logic [STAGES-1:0] LAST_POSITION = STAGES'(bagworm_pkg::FFT_LENGTH - 1);

  logic [STAGES-1:0] position;           // next sample of the open frame
  logic              frame_open;
  logic              half;
  logic              accepted;
  logic [STAGES-1:0] sample_position;
  logic              frame_end;
  logic              frame_first;
  logic [7:0]        integ_count;
  logic [7:0]        integ_seq;
  logic              integ_unity;
  logic              last_open;          // the frame after the completed one has not begun
  logic              completing;

  // SAMPLE POSITION
  // A sample outside an open frame is dropped, and a frame marker always restarts at position 0.
  assign accepted = sample_valid && (sample_frame || frame_open);
  assign sample_position = sample_frame ? '0 : position;
  assign write_slot = accepted && sample_position[2:0] == 3'd7;
  assign frame_end = accepted && sample_position == LAST_POSITION;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      frame_open <= 1'b0;
      half <= 1'b0;
    end else if (accepted) begin
      position <= sample_position + 1'b1;
      frame_open <= !frame_end;
      if (frame_end) begin
        half <= !half;
      end
    end
  end

  // WORD REGISTER
  // The word register drives u_ct directly, so a completed word is written two edges after the input register.
  // Each slot is written under its own decode, because the netlist form of a part-select write at a variable
  // position is a shift by a negative amount, which Verilator simulates wrongly.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (accepted && sample_position[2:0] == 3'(slot)) begin
        ct_wdata[16 * slot +: 16] <= sample_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_enable <= 1'b0;
      ct_write <= 1'b0;
    end else begin
      ct_enable <= write_slot || read_request;
      ct_write <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot) begin
      ct_addr <= 8'({half, sample_position[STAGES-1:3]});
    end else if (read_request) begin
      ct_addr <= read_address;
    end
  end

  // FRAME TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_first <= 1'b0;
      integ_count <= 8'd0;
      integ_seq <= 8'd0;
      integ_unity <= 1'b0;
    end else if (accepted && sample_frame) begin
      frame_first <= sample_integ;
      if (sample_integ) begin
        integ_count <= integ_count + 1'b1;
        integ_seq <= integ_count;
        integ_unity <= sample_unity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      done_half <= 1'b0;
      done_first <= 1'b0;
      done_last <= 1'b0;
      done_seq <= 8'd0;
      done_unity <= 1'b0;
      last_open <= 1'b0;
    end else begin
      frame_done <= frame_end;
      if (frame_end) begin
        done_half <= half;
        done_first <= frame_first;
        done_last <= 1'b0;
        done_seq <= integ_seq;
        done_unity <= integ_unity;
        last_open <= 1'b1;
      end else if (accepted && sample_frame && last_open) begin
        done_last <= sample_integ;
        last_open <= 1'b0;
      end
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
    if (!rst_n) begin
      completing <= 1'b0;
    end else begin
      completing <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!completing || (ct_enable && ct_write))
        else $error("completed word not written two edges after the input register");
      assert (!(write_slot && read_request))
        else $error("transform read in a corner-turn write slot");
    end
  end

endmodule
