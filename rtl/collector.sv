// Readout collector: round robin over the engines, skid FIFO and stream output register.
module collector (
  input  logic             clk,
  input  logic             reset_n,

  // engines, through the stations; the column buses carry only the valid engine's beat
  input  logic [7:0]       rdo_pending,
  input  logic [7:0]       rdo_valid,
  input  logic [1:0]       rdo_last,           // west, east column
  input  logic [1:0][63:0] rdo_data,
  input  logic [1:0][7:0]  rdo_seq,
  output logic [7:0]       rdo_ready,

  // stream
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  logic             m_axis_tready,
  output logic [2:0]       m_axis_tid,
  output logic [7:0]       m_axis_tuser
);

  // A ready register that rises at edge t brings a beat into the FIFO at edge t+5 (station,
  // engine input, engine output, station, FIFO), so up to five beats follow a falling ready.
  // Holding the ready high only while at most 2 of the 8 entries are used leaves room for them
  // and for the beat of the current decision.
  localparam int DEPTH = 8;
  localparam int READY_LIMIT = 2;

  typedef struct packed {
    logic [2:0]  id;
    logic        last;
    logic [7:0]  seq;
    logic [63:0] data;
  } beat_t;

  // BEAT IN
  logic  write;
  beat_t incoming;

  always_comb begin
    write = |rdo_valid;
    incoming.id = '0;
    for (int e = 0; e < 8; e++) begin
      incoming.id = incoming.id | (3'(e) & {3{rdo_valid[e]}});
    end
    incoming.last = rdo_last[0] | rdo_last[1];
    incoming.seq = rdo_seq[0] | rdo_seq[1];
    incoming.data = rdo_data[0] | rdo_data[1];
  end

  // SKID FIFO
  // The read side selects with a one-hot pointer, so each select bit drives one AND-OR term per
  // bit and the head reaches the output register in a few gate levels.
  beat_t            entries [DEPTH];
  logic [2:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;
  logic             advance;
  logic             load;
  logic             occupied;
  logic [3:0]       count_if_ready;
  logic [3:0]       count_if_held;

  assign advance = !m_axis_tvalid || m_axis_tready;
  assign occupied = count != 4'd0;
  assign load = advance && occupied;

  // Both next counts are formed ahead of m_axis_tready, which only selects between them. The
  // port arrives 440 ps into the cycle and would otherwise pass the whole adder.
  assign count_if_ready = count + 4'(write) - 4'(occupied);
  assign count_if_held = count + 4'(write) - 4'(!m_axis_tvalid && occupied);

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= m_axis_tready ? count_if_ready : count_if_held;
    end
  end

  // OUTPUT REGISTER
  beat_t head;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entries[i] & {$bits(beat_t){read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // The data bits follow the free output register alone, which keeps m_axis_tready two gates
  // from their enables; with the FIFO empty they take don't-care data under a low tvalid. The
  // side-band bits load only with a beat and are reset, so they are never unknown.
  always_ff @(posedge clk) begin
    if (advance) begin
      m_axis_tdata <= head.data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tid <= '0;
      m_axis_tuser <= '0;
    end else if (load) begin
      m_axis_tlast <= head.last;
      m_axis_tid <= head.id;
      m_axis_tuser <= head.seq;
    end
  end

  // ROUND ROBIN
  logic       active;
  logic [2:0] current;
  logic       packet_end;
  logic [2:0] next_engine;
  logic       active_next;
  logic [2:0] current_next;

  assign packet_end = active && rdo_valid[current] && incoming.last;

  // The lowest step with a pending engine wins; step 8 is the engine just served.
  always_comb begin
    next_engine = current;
    for (int step = 8; step >= 1; step--) begin
      if (rdo_pending[3'(current + 3'(step))]) begin
        next_engine = current + 3'(step);
      end
    end
  end

  always_comb begin
    active_next = active;
    current_next = current;
    if (packet_end) begin
      active_next = 1'b0;
    end else if (!active && (rdo_pending != 8'd0)) begin
      active_next = 1'b1;
      current_next = next_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      current <= 3'd7;
      rdo_ready <= '0;
    end else begin
      active <= active_next;
      current <= current_next;
      for (int e = 0; e < 8; e++) begin
        rdo_ready[e] <= active_next && (current_next == 3'(e)) && (count <= 4'(READY_LIMIT));
      end
    end
  end

  // CHECKS
  // The checks start after the first reset, since the state is random before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert ($onehot0(rdo_valid))
        else $error("beats of two engines on the column buses in one cycle");
    end
  end

endmodule
