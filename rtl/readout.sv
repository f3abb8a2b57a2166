// Readout of a finished bank through the gains, launched by the registered ready.
module readout
  import bagworm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ready,                // rdo_ready from its input register

  input  logic         handover,             // a finished bank passes to the readout
  input  logic         handover_bank,
  input  logic [7:0]   handover_seq,
  input  logic         handover_unity,
  output logic         held,                 // a finished bank waits or is being read
  output logic         reading,              // from the start of a spectrum to its last beat
  input  logic         access_busy,          // a gain access arrives or executes

  output logic         acc_request,          // read acc_address in the next cycle
  output logic [7:0]   acc_address,
  input  logic         acc_grant,
  input  logic [127:0] acc_rdata,
  output logic         gain_request,         // read gain_address in the next cycle
  output logic [7:0]   gain_address,
  input  logic [31:0]  gain_rdata,

  output logic         rdo_pending,
  output logic         rdo_valid,
  output logic         rdo_last,
  output logic [63:0]  rdo_data,
  output logic [7:0]   rdo_seq
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int BUFFER_DEPTH = 8;
  localparam int CREDIT_BITS = $clog2(BUFFER_DEPTH) + 1;

  // BANK STATE
  logic                 bank;
  logic                 unity;
  logic                 ready_seen_low;       // ready was low since the last spectrum ended
  logic                 start;
  logic                 launch;
  logic                 launch_last;
  logic [BEAT_BITS-1:0] beat;                 // next beat to fetch
  logic                 fetch_done;

  assign start = held && !reading && ready_seen_low && ready && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      reading <= 1'b0;
      ready_seen_low <= 1'b0;
      rdo_pending <= 1'b0;
    end else begin
      if (handover) begin
        held <= 1'b1;
      end else if (launch_last) begin
        held <= 1'b0;
      end

      if (start) begin
        reading <= 1'b1;
      end else if (launch_last) begin
        reading <= 1'b0;
      end

      if (start) begin
        ready_seen_low <= 1'b0;
      end else if (!reading && !ready) begin
        ready_seen_low <= 1'b1;
      end

      if (handover) begin
        rdo_pending <= 1'b1;
      end else if (launch) begin
        rdo_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      bank <= handover_bank;
      unity <= handover_unity;
      rdo_seq <= handover_seq;
    end
  end

  // FETCH
  // Each word of the bank holds two beats. The even beat reads the word and its gains,
  // the odd beat only its gains in the next cycle, so the accumulator is free for the
  // accumulation then. A word is fetched only while the buffer has room for both beats
  // and all that is in flight.
  logic [CREDIT_BITS-1:0] outstanding;        // beats fetched and not launched
  logic                   fetch_even;
  logic                   fetch_odd;

  assign acc_request = reading && !fetch_done && !beat[0] && outstanding <= CREDIT_BITS'(BUFFER_DEPTH - 2);
  assign acc_address = 8'({bank, beat[BEAT_BITS-1:1]});
  assign fetch_even = acc_request && acc_grant;
  assign fetch_odd = reading && beat[0];
  assign gain_request = (fetch_even || fetch_odd) && !unity;
  assign gain_address = 8'(beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      fetch_done <= 1'b0;
      outstanding <= '0;
    end else begin
      if (fetch_even || fetch_odd) begin
        beat <= beat + 1'b1;
      end
      if (fetch_odd && beat == BEAT_BITS'(BEATS - 1)) begin
        fetch_done <= 1'b1;
      end else if (launch_last) begin
        fetch_done <= 1'b0;
      end
      outstanding <= outstanding + (fetch_even ? CREDIT_BITS'(2) : '0) - CREDIT_BITS'(launch);
    end
  end

  // BEAT PIPELINE
  // Stage 1 holds the SRAM inputs, stage 2 sees the read data, stage 3 the operands,
  // stage 4 the partial products and stage 5 the rounded products.
  logic [5:1] stage_valid;
  logic [2:1] stage_odd;
  logic [5:1] stage_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], fetch_even || fetch_odd};
    end
  end

  always_ff @(posedge clk) begin
    stage_odd <= {stage_odd[1], beat[0]};
    stage_last <= {stage_last[4:1], beat == BEAT_BITS'(BEATS - 1)};
  end

  // DATAPATH CLOCK GATE
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // OPERANDS
  // The odd beat takes the upper half of the word, moved down so that the multipliers
  // always read the lower half.
  logic [127:0] word;
  logic [31:0]  gains;

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[2] && !stage_odd[2]) begin
      word <= acc_rdata;
    end
    if (stage_valid[2] && stage_odd[2]) begin
      word[63:0] <= word[127:64];
    end
    gains <= unity ? {2{16'h8000}} : gain_rdata;
  end

  // GAIN MULTIPLIERS
  logic [31:0] lower_result;
  logic [31:0] upper_result;

  gain_multiplier u_lower_multiplier (
    .clk    (datapath_clk),
    .value  (word[31:0]),
    .gain   (gains[15:0]),
    .result (lower_result)
  );

  gain_multiplier u_upper_multiplier (
    .clk    (datapath_clk),
    .value  (word[63:32]),
    .gain   (gains[31:16]),
    .result (upper_result)
  );

  // BUFFER
  logic        buffer_filled;
  logic [63:0] head_data;
  logic        head_last;

  readout_buffer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk        (clk),
    .data_clk   (datapath_clk),
    .rst_n      (rst_n),
    .write      (stage_valid[5]),
    .write_data ({upper_result, lower_result}),
    .write_last (stage_last[5]),
    .read       (launch),
    .filled     (buffer_filled),
    .head_data  (head_data),
    .head_last  (head_last)
  );

  // LAUNCH
  assign launch = ready && buffer_filled;
  assign launch_last = launch && head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
      rdo_last <= 1'b0;
    end else begin
      rdo_valid <= launch;
      rdo_last <= launch_last;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (launch) begin
      rdo_data <= head_data;
    end
  end

endmodule
