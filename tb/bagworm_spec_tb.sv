`timescale 1ns/1ps

module bagworm_spec_tb;

  import bagworm_pkg::*;

  // SIZES
  localparam int N = FFT_LENGTH;
  localparam int BINS = N / 2;
  localparam int FRAME_CYCLES = 8 * N;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_LINES = MAX_FRAMES * FRAME_CYCLES;
  localparam int POWER_SLOTS = 40;
  localparam int MAX_EPOCHS = 128;
  localparam int MAX_CHANGES = 32;
  localparam int MAX_INTEGRATIONS = 256;
  localparam int PACKET_SLOTS = 64;
  localparam int MAX_GAIN_WRITES = 4096;
  localparam int NONE = 1 << 30;

  // TIMING ALLOWANCES IN CORE CYCLES
  // Bin select emits the first sample of engine frame f no sooner than 24 cycles after ADC line 8Nf,
  // when the coarse pair that holds it is complete. The upper bound is a generous guess at the pipeline.
  localparam int EMIT_MIN = 24;
  localparam int EMIT_MAX = 400;
  localparam int COMMIT_CROSSING = 60;   // COMMIT write to pending set
  localparam int COMMIT_LEAD = 31;       // pending set to the first sample of the integration that takes it
  localparam int RESET_SETTLE = 8;       // rst_n port to the collector
  localparam int POWER_UP_EDGES = 5;     // rst_n port through the reset pipeline to the stream output register
  localparam int DROP_DRAIN = 3000;      // readout of eight held spectra after a hold-off
  localparam int COMPLETE_MAX = 7000;    // last sample of an integration to its bank passing to readout
  localparam int IDLE_LIMIT = 40;        // a handover between engines leaves about 12 idle cycles, a GAIN access 8 more

  // REGISTER MAP
  localparam logic [15:0] REG_CHAN = 16'h0000;
  localparam logic [15:0] REG_SHIFT = 16'h0004;
  localparam logic [15:0] REG_INTEG = 16'h0008;
  localparam logic [15:0] REG_UNITY = 16'h000C;
  localparam logic [15:0] REG_COMMIT = 16'h0010;
  localparam logic [15:0] REG_APPLIED = 16'h0014;
  localparam logic [15:0] REG_OVERRUN = 16'h0018;
  localparam logic [15:0] REG_STATUS = 16'h001C;
  localparam logic [15:0] GAIN_BASE = 16'h1000;

  typedef struct packed {
    logic [31:0] chan;
    logic [31:0] shift;
    logic [15:0] integ;
    logic [7:0]  unity;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{chan: 32'h76543210, shift: 32'h44444444, integ: 16'h0000, unity: 8'hFF};

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'h0;
  wire  [8:0]  scan_out;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic [15:0] haddr = 16'h0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        other_slave_wait = 1'b0;  // another slave on the bus inserts wait states
  wire         hready = other_slave_wait ? 1'b0 : hreadyout;
  logic [15:0] adc_data = 16'h0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  wire  [2:0]  m_axis_tid;
  wire  [7:0]  m_axis_tuser;

  bagworm_spec dut (
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .hsel          (hsel),
    .hwrite        (hwrite),
    .hready        (hready),
    .haddr         (haddr),
    .htrans        (htrans),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .adc_data      (adc_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // RUN STATE
  string       test_name = "workload";
  int          seed = 1;
  real         period_ns = 0.8889;
  int          errors = 0;
  longint      cycle = 0;
  int unsigned host_random = 32'h1234_5678;
  int unsigned stream_random = 32'h8765_4321;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int host_range(int low, int high);
    return low + int'(next_random(host_random) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.1f ns, cycle %0d)", test_name, message, $realtime, cycle);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_period_ns=%f", period_ns));
    host_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    stream_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (host_random == 0)
      host_random = 1;
    if (stream_random == 0)
      stream_random = 1;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.1 + 3.7 * real'(seed % 17) / 17.0);
        forever #2.0 hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE DATA
  string       case_name = "";
  logic [15:0] adc_memory [MAX_LINES];
  int          adc_lines = 0;
  int          frames_available = 0;
  logic [31:0] power_memory [POWER_SLOTS * MAX_FRAMES * BINS];
  logic [31:0] power_buffer [MAX_FRAMES * BINS];
  int          power_slot [16][16];
  int          power_slots_used = 0;

  task automatic load_case(input string name);
    string path;
    string line;
    int    handle;
    int    value;
    int    length;

    case_name = name;
    length = 0;
    path = {"tests/cases/", name, "/case.txt"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open ", path});
      $finish;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "N = %d", value) == 1)
        length = value;
      if ($sscanf(line, "Cycles: %d", value) == 1)
        adc_lines = value;
      if ($sscanf(line, "Frames: F = %d", value) == 1)
        frames_available = value;
    end
    $fclose(handle);
    if (length != N || adc_lines == 0 || adc_lines > MAX_LINES || frames_available == 0 || frames_available > MAX_FRAMES) begin
      fail($sformatf("case %s: N %0d, %0d lines, %0d frames do not fit the bench", name, length, adc_lines, frames_available));
      $finish;
    end
    $readmemh({"tests/cases/", name, "/adc.hex"}, adc_memory, 0, adc_lines - 1);

    power_slots_used = 0;
    for (int c = 0; c < 16; c++) begin
      for (int s = 0; s < 16; s++) begin
        power_slot[c][s] = -1;
        path = $sformatf("tests/cases/%s/power_c%02d_s%0d.hex", name, c, s);
        handle = $fopen(path, "r");
        if (handle != 0) begin
          $fclose(handle);
          if (power_slots_used == POWER_SLOTS) begin
            fail("too many power files");
            $finish;
          end
          $readmemh(path, power_buffer, 0, frames_available * BINS - 1);
          for (int i = 0; i < frames_available * BINS; i++)
            power_memory[power_slots_used * MAX_FRAMES * BINS + i] = power_buffer[i];
          power_slot[c][s] = power_slots_used;
          power_slots_used++;
        end
      end
    end
    $display("case %s: %0d ADC lines, %0d frames, %0d power files", name, adc_lines, frames_available, power_slots_used);
  endtask

  // FABRIC-SIDE REGISTER MODEL
  settings_t shadow = RESET_SETTINGS;
  settings_t committed = RESET_SETTINGS;

  function automatic logic [3:0] chan_of(settings_t set, int engine);
    return set.chan[4 * engine +: 4];
  endfunction

  function automatic logic [3:0] shift_of(settings_t set, int engine);
    return set.shift[4 * engine +: 4];
  endfunction

  // EPOCHS
  // An epoch starts at each release of rst_n. Its integrations count from 0, and each change of the
  // applied settings is kept with the first integration that used it.
  int        epoch = -1;
  longint    epoch_edge [MAX_EPOCHS];
  settings_t change_set [MAX_EPOCHS][MAX_CHANGES];
  int        change_first [MAX_EPOCHS][MAX_CHANGES];
  int        change_count [MAX_EPOCHS];
  int        unresolved_from [MAX_EPOCHS];
  bit        start_open [MAX_EPOCHS];        // integration 0 may use the resent set already
  int        start_choice [MAX_EPOCHS];      // -1 undecided, 0 reset values, 1 resent set
  int        last_seq [MAX_EPOCHS][ENGINES];
  int        dropped [MAX_EPOCHS][ENGINES];

  // An integration that may have used another set than the bookkept one; its spectra decide.
  bit        alternative_open [MAX_EPOCHS][MAX_INTEGRATIONS];
  settings_t alternative_set [MAX_EPOCHS][MAX_INTEGRATIONS];
  int        alternative_choice [MAX_EPOCHS][MAX_INTEGRATIONS];   // -1 undecided, 0 bookkept set, 1 alternative

  function automatic void add_change(int ep, int first, settings_t set);
    if (change_count[ep] == MAX_CHANGES) begin
      $display("BENCH FAIL %s: too many settings changes", test_name);
      $finish;
    end
    if (first < change_first[ep][change_count[ep] - 1]) begin
      $display("BENCH FAIL %s: settings change at integration %0d after one at %0d", test_name, first,
               change_first[ep][change_count[ep] - 1]);
      errors++;
    end
    change_first[ep][change_count[ep]] = first;
    change_set[ep][change_count[ep]] = set;
    change_count[ep]++;
  endfunction

  function automatic settings_t settings_of(int ep, int integration);
    settings_t set;
    set = change_set[ep][0];
    for (int k = 1; k < change_count[ep]; k++)
      if (change_first[ep][k] <= integration)
        set = change_set[ep][k];
    return set;
  endfunction

  function automatic int integration_start(int ep, int integration);
    int start;
    start = 0;
    for (int i = 0; i < integration; i++)
      start += int'(settings_of(ep, i).integ) + 1;
    return start;
  endfunction

  function automatic longint frame_line_cycle(int ep, int frame);
    return epoch_edge[ep] + 4 + longint'(FRAME_CYCLES) * frame;
  endfunction

  function automatic void start_epoch(longint release_edge);
    epoch++;
    if (epoch == MAX_EPOCHS) begin
      $display("BENCH FAIL %s: too many resets", test_name);
      $finish;
    end
    epoch_edge[epoch] = release_edge;
    change_count[epoch] = 1;
    change_first[epoch][0] = 0;
    change_set[epoch][0] = RESET_SETTINGS;
    unresolved_from[epoch] = NONE;
    start_open[epoch] = 1'b0;
    start_choice[epoch] = -1;
    for (int e = 0; e < ENGINES; e++) begin
      last_seq[epoch][e] = -1;
      dropped[epoch][e] = 0;
    end
    for (int i = 0; i < MAX_INTEGRATIONS; i++)
      alternative_open[epoch][i] = 1'b0;
    // The fabric resends its committed set once the core leaves reset, in time for integration 0 or 1.
    if (committed != RESET_SETTINGS) begin
      if (committed.integ != 0) begin
        $display("BENCH FAIL %s: bench resets the core with a committed integration length above 1", test_name);
        errors++;
      end
      add_change(epoch, 1, committed);
      start_open[epoch] = 1'b1;
    end
  endfunction

  // RESETS
  // Tasks drive the ports at falling edges, so that the next rising edge samples them without a race
  // against the design's own processes.
  longint core_reset_at = 0;

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_at = cycle;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    start_epoch(cycle);
  endtask

  task automatic core_reset(input int length);
    assert_core_reset();
    repeat (length - 1)
      @(negedge clk);
    release_core_reset();
  endtask

  function automatic void drive_fabric_reset();
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    shadow = RESET_SETTINGS;
    committed = RESET_SETTINGS;
  endfunction

  task automatic assert_fabric_reset();
    @(negedge hclk);
    drive_fabric_reset();
  endtask

  task automatic release_fabric_reset();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    shadow = RESET_SETTINGS;
    committed = RESET_SETTINGS;
    repeat (12)
      @(negedge hclk);
    hresetn = 1'b1;
    repeat (20)
      @(negedge clk);
    release_core_reset();
    @(negedge hclk);
  endtask

  // ADC
  always @(posedge clk) begin
    longint line;
    line = (epoch >= 0) ? cycle - (epoch_edge[epoch] + 3) : -1;
    if (rst_n && line >= 0 && line < adc_lines)
      adc_data <= adc_memory[line];
    else
      adc_data <= 16'h0000;
  end

  // STREAM READY
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  int     ready_mode = READY_ALWAYS;
  bit     ready_level = 1'b1;
  int     ready_run = 0;
  longint hold_from [32];
  longint hold_to [32];
  int     holds = 0;

  always @(posedge clk) begin
    bit level;
    level = 1'b1;
    if (ready_mode == READY_RANDOM) begin
      if (ready_run == 0) begin
        ready_level = !ready_level;
        ready_run = ready_level ? 1 + int'(next_random(stream_random) % 40) : 1 + int'(next_random(stream_random) % 24);
      end
      ready_run--;
      level = ready_level;
    end
    for (int h = 0; h < holds; h++)
      if (cycle + 1 >= hold_from[h] && cycle + 1 < hold_to[h])
        level = 1'b0;
    m_axis_tready <= level;
  end

  // STREAM MONITOR
  logic [63:0] packet_data [PACKET_SLOTS][BEATS];
  int          packet_epoch [PACKET_SLOTS];
  int          packet_engine [PACKET_SLOTS];
  int          packet_seq [PACKET_SLOTS];
  longint      packet_offered [PACKET_SLOTS];
  longint      packet_end [PACKET_SLOTS];
  bit          packet_stalled [PACKET_SLOTS];
  int          packets_in = 0;
  int          packets_checked = 0;

  int          beat = 0;
  int          open_slot = 0;
  bit          offer_seen = 1'b0;
  longint      offer_cycle = 0;
  bit          stall_seen = 1'b0;
  bit          hold_valid = 1'b0;
  logic [63:0] hold_data = 64'h0;
  logic        hold_last = 1'b0;
  logic [2:0]  hold_id = 3'h0;
  logic [7:0]  hold_user = 8'h0;
  longint      transfers [$];
  longint      first_beat_cycle [ENGINES][MAX_INTEGRATIONS];
  int          aborted_packets = 0;
  int          last_engine_served = -1;
  bit          check_round_robin = 1'b0;
  int          power_up_edges = 0;

  // From power-up the outputs are undefined until the first edge that samples rst_n low has passed
  // the reset pipeline and reset the output register, so the monitor starts with the edge after that.
  always @(posedge clk)
    if (power_up_edges < POWER_UP_EDGES && (power_up_edges > 0 || !rst_n))
      power_up_edges <= power_up_edges + 1;

  always @(posedge clk) begin
    bit in_reset;
    if (power_up_edges == POWER_UP_EDGES) begin
      in_reset = !rst_n || (epoch >= 0 && cycle < epoch_edge[epoch] + RESET_SETTLE);

      if (in_reset && cycle >= core_reset_at + RESET_SETTLE) begin
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while the core is in reset");
        if (beat != 0) begin
          aborted_packets++;
          $display("note: packet of engine %0d cut by a core reset after %0d beats", packet_engine[open_slot], beat);
        end
        beat = 0;
        offer_seen = 1'b0;
        stall_seen = 1'b0;
        hold_valid = 1'b0;
      end

      // AXI4-Stream: an offered beat stays unchanged until it transfers
      if (hold_valid && !in_reset) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the beat transferred");
        else if (m_axis_tdata != hold_data || m_axis_tlast != hold_last || m_axis_tid != hold_id || m_axis_tuser != hold_user)
          fail("offered beat changed before it transferred");
      end
      hold_valid = m_axis_tvalid && !m_axis_tready;
      hold_data = m_axis_tdata;
      hold_last = m_axis_tlast;
      hold_id = m_axis_tid;
      hold_user = m_axis_tuser;

      if (m_axis_tvalid && beat == 0 && !offer_seen) begin
        offer_seen = 1'b1;
        offer_cycle = cycle;
      end
      if (m_axis_tvalid && !m_axis_tready)
        stall_seen = 1'b1;

      if (m_axis_tvalid && m_axis_tready) begin
        transfers.push_back(cycle);
        if (beat == 0) begin
          if (packets_in - packets_checked >= PACKET_SLOTS)
            fail("packet queue overflow in the bench");
          open_slot = packets_in % PACKET_SLOTS;
          packet_epoch[open_slot] = epoch;
          packet_engine[open_slot] = int'(m_axis_tid);
          packet_seq[open_slot] = int'(m_axis_tuser);
          packet_offered[open_slot] = offer_cycle;
          if (epoch == 0)
            first_beat_cycle[m_axis_tid][m_axis_tuser] = cycle;
          if (check_round_robin && last_engine_served >= 0 && int'(m_axis_tid) != (last_engine_served + 1) % ENGINES)
            fail($sformatf("engine %0d served after engine %0d, all engines pending", m_axis_tid, last_engine_served));
          last_engine_served = int'(m_axis_tid);
        end else if (int'(m_axis_tid) != packet_engine[open_slot] || int'(m_axis_tuser) != packet_seq[open_slot]) begin
          fail($sformatf("m_axis_tid or m_axis_tuser changed inside a packet at beat %0d (%0d/%0d to %0d/%0d)", beat,
                         packet_engine[open_slot], packet_seq[open_slot], m_axis_tid, m_axis_tuser));
        end
        packet_data[open_slot][beat] = m_axis_tdata;
        if (m_axis_tlast != (beat == BEATS - 1))
          fail($sformatf("m_axis_tlast is %0d at beat %0d of engine %0d", m_axis_tlast, beat, m_axis_tid));
        beat++;
        if (m_axis_tlast)
          beat = BEATS;
        if (beat == BEATS) begin
          packet_end[open_slot] = cycle;
          packet_stalled[open_slot] = stall_seen;
          packets_in++;
          beat = 0;
          offer_seen = 1'b0;
          stall_seen = 1'b0;
        end
      end
    end
  end

  // PACKET SWITCHES
  // The stations OR the beats of a column's engines into one bus, so beats of two engines in one
  // cycle would corrupt both packets, and the checker would find them. Such a fault would show first
  // where one engine's spectrum follows another's at full rate, so the runs count those switches,
  // each a first beat within IDLE_LIMIT cycles of another engine's last beat with m_axis_tready high
  // in between.
  int     full_rate_switches = 0;
  int     column_switches = 0;                // both engines in one column, on one bus
  int     shortest_switch = NONE;
  longint switch_from_cycle = -1;
  int     switch_from_engine = -1;
  bit     switch_stalled = 1'b0;

  always @(posedge clk) begin
    if (!rst_n || epoch < 0 || cycle < epoch_edge[epoch] + RESET_SETTLE) begin
      switch_from_cycle = -1;
    end else begin
      if (!m_axis_tready)
        switch_stalled = 1'b1;
      if (m_axis_tvalid && m_axis_tready) begin
        if (switch_from_cycle >= 0 && int'(m_axis_tid) != switch_from_engine && !switch_stalled &&
            cycle - switch_from_cycle <= IDLE_LIMIT) begin
          full_rate_switches++;
          if (int'(m_axis_tid) / 4 == switch_from_engine / 4)
            column_switches++;
          if (cycle - switch_from_cycle < shortest_switch)
            shortest_switch = int'(cycle - switch_from_cycle);
        end
        switch_from_cycle = m_axis_tlast ? cycle : -1;
        switch_from_engine = int'(m_axis_tid);
        switch_stalled = 1'b0;
      end
    end
  end

  // A spectrum of an integration that another engine has already sent was finished before the stream
  // went idle, so the collector must not leave the stream idle while it waits.
  int idle_cycles = 0;
  int seq_offered = -1;
  int seq_before_idle = -1;
  int longest_wait = 0;

  always @(posedge clk) begin
    if (!rst_n || epoch < 0 || cycle < epoch_edge[epoch] + RESET_SETTLE) begin
      idle_cycles = 0;
      seq_offered = -1;
      seq_before_idle = -1;
    end else if (!m_axis_tvalid) begin
      if (idle_cycles == 0)
        seq_before_idle = seq_offered;
      idle_cycles++;
    end else begin
      if (idle_cycles > 0 && int'(m_axis_tuser) <= seq_before_idle) begin
        if (idle_cycles > longest_wait)
          longest_wait = idle_cycles;
        if (idle_cycles > IDLE_LIMIT)
          fail($sformatf("stream idle for %0d cycles while engine %0d held integration %0d, which others had sent",
                         idle_cycles, m_axis_tid, m_axis_tuser));
      end
      if (int'(m_axis_tuser) > seq_offered)
        seq_offered = int'(m_axis_tuser);
      idle_cycles = 0;
    end
  end

  // AHB-Lite: the slave drives hreadyout high and hresp low in reset and in its first cycle out of it.
  bit fabric_reset_edge = 1'b0;

  always @(posedge hclk) begin
    if (fabric_reset_edge && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b and hresp %b after an edge with hresetn low", hreadyout, hresp));
    fabric_reset_edge = !hresetn;
  end

  // GAIN TABLES
  // Every write that the bus completed with OKAY is kept with its issue and completion cycles, so that
  // the table of any moment can be rebuilt. A write that ended with ERROR across a core reset may have
  // been performed all the same, so the run that makes one reads the word back and adds it if so.
  int          gain_writes [ENGINES];
  logic [7:0]  gain_write_word [ENGINES][MAX_GAIN_WRITES];
  logic [31:0] gain_write_value [ENGINES][MAX_GAIN_WRITES];
  longint      gain_write_issued [ENGINES][MAX_GAIN_WRITES];
  longint      gain_write_done [ENGINES][MAX_GAIN_WRITES];
  logic [31:0] gain_now [ENGINES][BEATS];
  bit          gain_known [ENGINES][BEATS];
  logic [31:0] version_table [BEATS];
  bit          version_known [BEATS];
  bit          strict_refusal = 1'b0;   // the stream is never held, so readout times are exact enough

  function automatic void record_gain_write(int engine, int word, logic [31:0] value, longint issued, longint done);
    if (gain_writes[engine] == MAX_GAIN_WRITES) begin
      $display("BENCH FAIL %s: too many gain writes", test_name);
      $finish;
    end
    gain_write_word[engine][gain_writes[engine]] = 8'(word);
    gain_write_value[engine][gain_writes[engine]] = value;
    gain_write_issued[engine][gain_writes[engine]] = issued;
    gain_write_done[engine][gain_writes[engine]] = done;
    gain_writes[engine]++;
    gain_now[engine][word] = value;
    gain_known[engine][word] = 1'b1;
  endfunction

  function automatic void build_version(int engine, int version);
    for (int w = 0; w < BEATS; w++) begin
      version_table[w] = 32'h0;
      version_known[w] = 1'b0;
    end
    for (int k = 0; k < version; k++) begin
      version_table[gain_write_word[engine][k]] = gain_write_value[engine][k];
      version_known[gain_write_word[engine][k]] = 1'b1;
    end
  endfunction

  // EXPECTED SPECTRA
  logic [31:0] expected_bins [BINS];

  function automatic logic [31:0] gained(logic [31:0] value, logic [15:0] gain, bit unity);
    longint unsigned product;
    if (unity)
      return value;
    product = (longint'(value) * longint'(gain) + 64'd16384) >> 15;
    return (product > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : product[31:0];
  endfunction

  // Returns -1 when the model has no data for the engine's channel and shift.
  function automatic int accumulate(int engine, settings_t set, int start);
    int slot;
    longint unsigned sum;
    slot = power_slot[chan_of(set, engine)][shift_of(set, engine)];
    if (slot < 0)
      return -1;
    for (int m = 0; m < BINS; m++) begin
      sum = 0;
      for (int f = start; f <= start + int'(set.integ); f++)
        sum += longint'(power_memory[(slot * MAX_FRAMES + f) * BINS + m]);
      expected_bins[m] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
    end
    return slot;
  endfunction

  // First beat that differs from the expected spectrum, or -1. Gains come from version_table.
  function automatic int first_difference(int slot, bit unity, output logic [63:0] expected_beat, output logic [63:0] got_beat);
    logic [63:0] want;
    for (int b = 0; b < BEATS; b++) begin
      if (!unity && (!version_known[b])) begin
        expected_beat = 64'hx;
        got_beat = packet_data[slot][b];
        return b;
      end
      want[31:0] = gained(expected_bins[2 * b], version_table[b][15:0], unity);
      want[63:32] = gained(expected_bins[2 * b + 1], version_table[b][31:16], unity);
      if (want != packet_data[slot][b]) begin
        expected_beat = want;
        got_beat = packet_data[slot][b];
        return b;
      end
    end
    return -1;
  endfunction

  // ALLOWED DROPS
  function automatic bit drop_allowed(int ep, int integration);
    longint last_line;
    settings_t set;
    set = settings_of(ep, integration);
    last_line = frame_line_cycle(ep, integration_start(ep, integration) + int'(set.integ) + 1);
    for (int h = 0; h < holds; h++)
      if (last_line + COMPLETE_MAX >= hold_from[h] && last_line <= hold_to[h] + DROP_DRAIN)
        return 1'b1;
    return 1'b0;
  endfunction

  // CHECKER
  int checked_spectra = 0;
  int unchecked_spectra = 0;

  task automatic check_packet(input int slot);
    int        ep;
    int        engine;
    int        seq;
    int        start;
    int        model_slot;
    int        candidates;
    int        difference;
    int        versions [2];
    int        version_count;
    int        done_before;
    settings_t sets [2];
    settings_t set;
    logic [63:0] want;
    logic [63:0] got;
    bit        matched;
    bit        alternative;
    longint    waited;

    ep = packet_epoch[slot];
    engine = packet_engine[slot];
    seq = packet_seq[slot];

    // order and gaps
    if (seq <= last_seq[ep][engine]) begin
      fail($sformatf("engine %0d sent integration %0d after %0d", engine, seq, last_seq[ep][engine]));
      return;
    end
    for (int i = last_seq[ep][engine] + 1; i < seq; i++) begin
      if (!drop_allowed(ep, i))
        fail($sformatf("engine %0d skipped integration %0d (next was %0d) without a hold-off of the stream", engine, i, seq));
      dropped[ep][engine]++;
    end
    last_seq[ep][engine] = seq;

    // settings of the integration
    waited = 0;
    while (seq >= unresolved_from[ep]) begin
      @(posedge clk);
      waited++;
      if (waited > 4 * FRAME_CYCLES) begin
        fail($sformatf("settings of integration %0d never resolved", seq));
        return;
      end
    end
    set = settings_of(ep, seq);
    start = integration_start(ep, seq);
    if (start + int'(set.integ) + 1 > frames_available) begin
      unchecked_spectra++;
      return;
    end
    sets[0] = set;
    candidates = 1;
    if (start_open[ep] && seq == 0) begin
      if (start_choice[ep] == 1)
        sets[0] = settings_of(ep, 1);
      else if (start_choice[ep] < 0) begin
        sets[1] = settings_of(ep, 1);
        candidates = 2;
      end
    end
    alternative = 1'b0;
    if (candidates == 1 && seq < MAX_INTEGRATIONS && alternative_open[ep][seq]) begin
      if (alternative_choice[ep][seq] == 1)
        sets[0] = alternative_set[ep][seq];
      else if (alternative_choice[ep][seq] < 0) begin
        sets[1] = alternative_set[ep][seq];
        candidates = 2;
        alternative = 1'b1;
      end
    end

    // gain tables that the readout may have used
    done_before = 0;
    while (done_before < gain_writes[engine] && gain_write_done[engine][done_before] <= packet_offered[slot])
      done_before++;
    versions[0] = done_before;
    version_count = 1;
    if (done_before < gain_writes[engine] && gain_write_issued[engine][done_before] < packet_offered[slot]) begin
      versions[1] = done_before + 1;
      version_count = 2;
    end

    matched = 1'b0;
    for (int c = 0; c < candidates && !matched; c++) begin
      model_slot = accumulate(engine, sets[c], start);
      if (model_slot < 0) begin
        fail($sformatf("no model data for channel %0d shift %0d (engine %0d, integration %0d)", chan_of(sets[c], engine),
                       shift_of(sets[c], engine), engine, seq));
        return;
      end
      for (int v = 0; v < version_count && !matched; v++) begin
        build_version(engine, versions[v]);
        difference = first_difference(slot, sets[c].unity[engine], want, got);
        if (difference < 0) begin
          matched = 1'b1;
          if (alternative) begin
            alternative_choice[ep][seq] = c;
            void'(accumulate(engine, sets[1 - c], start));
            if (first_difference(slot, sets[1 - c].unity[engine], want, got) < 0)
              fail($sformatf("spectrum of engine %0d, integration %0d matches both sets that it may have used", engine, seq));
          end else if (candidates == 2) begin
            start_choice[ep] = c;
            if (c == 1)
              $display("note: integration 0 after the core reset used the resent set");
            else
              $display("note: integration 0 after the core reset used the reset values");
          end
        end
      end
    end
    if (!matched) begin
      model_slot = accumulate(engine, sets[0], start);
      build_version(engine, versions[version_count - 1]);
      difference = first_difference(slot, sets[0].unity[engine], want, got);
      fail($sformatf("spectrum of engine %0d, integration %0d (epoch %0d, frames %0d to %0d, channel %0d, shift %0d, unity %0d) differs at beat %0d: got %016h, expected %016h",
                     engine, seq, ep, start, start + int'(sets[0].integ), chan_of(sets[0], engine), shift_of(sets[0], engine),
                     sets[0].unity[engine], difference, got, want));
    end
    checked_spectra++;

    // gain accesses during this readout
    if (strict_refusal && !packet_stalled[slot])
      for (int k = 0; k < gain_writes[engine]; k++)
        if (gain_write_issued[engine][k] >= packet_offered[slot] && gain_write_done[engine][k] < packet_end[slot])
          fail($sformatf("gain write to engine %0d word %0d performed during its readout of integration %0d", engine,
                         gain_write_word[engine][k], seq));
  endtask

  initial begin : spectrum_checker
    int slot;
    for (int e = 0; e < ENGINES; e++)
      gain_writes[e] = 0;
    forever begin
      wait (packets_checked < packets_in);
      slot = packets_checked % PACKET_SLOTS;
      while (cycle < packet_end[slot] + 256)
        @(posedge clk);
      check_packet(slot);
      packets_checked++;
    end
  end

  // Waits until every engine has delivered or dropped integrations 0 to last of the epoch.
  task automatic wait_for_spectra(input int ep, input int last, input longint limit);
    longint deadline;
    bit     done;
    deadline = cycle + limit;
    forever begin
      done = (packets_checked == packets_in);
      for (int e = 0; e < ENGINES; e++)
        if (last_seq[ep][e] < last)
          done = 1'b0;
      if (done)
        break;
      if (cycle > deadline) begin
        for (int e = 0; e < ENGINES; e++)
          if (last_seq[ep][e] < last)
            fail($sformatf("engine %0d delivered integrations only up to %0d of %0d", e, last_seq[ep][e], last));
        return;
      end
      @(posedge clk);
    end
  endtask

  // AHB-LITE MASTER
  // Called at a falling edge of hclk; drives the address phase at once and returns at the falling edge
  // after the data phase ended. Responses are read at falling edges, half a cycle after the slave drove them.
  int ahb_wait_limit = 600;

  int     last_waits = 0;
  bit     last_abandoned = 1'b0;   // hresetn fell during the transfer
  int     ahb_issues = 0;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input logic [2:0] size,
                              output logic [31:0] read_data, output bit error, output longint issued, output longint done);
    bit first_error;
    int waits;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    hwdata = next_random(host_random);
    while (other_slave_wait || !hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    issued = cycle;
    ahb_issues++;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'(next_random(host_random));
    hwrite = 1'b0;
    hsize = 3'(next_random(host_random));
    hwdata = write ? data : next_random(host_random);
    first_error = 1'b0;
    last_abandoned = 1'b0;
    waits = 0;
    forever begin
      if (!hresetn)
        last_abandoned = 1'b1;
      if (hreadyout) begin
        if (hresp && !first_error && !last_abandoned)
          fail($sformatf("ERROR response of one cycle at 0x%04h", address));
        if (!hresp && first_error && !last_abandoned)
          fail($sformatf("ERROR response without its second cycle at 0x%04h", address));
        break;
      end
      if (first_error && !last_abandoned)
        fail($sformatf("wait state after the first ERROR cycle at 0x%04h", address));
      if (hresp)
        first_error = 1'b1;
      waits++;
      if (waits > ahb_wait_limit) begin
        fail($sformatf("transfer at 0x%04h waits more than %0d cycles", address, ahb_wait_limit));
        break;
      end
      @(negedge hclk);
    end
    last_waits = waits;
    done = cycle;
    read_data = hrdata;
    error = hresp && !last_abandoned;
    @(negedge hclk);
    hwdata = next_random(host_random);
  endtask

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    case (address)
      REG_CHAN: shadow.chan = data;
      REG_SHIFT: shadow.shift = data;
      REG_INTEG: shadow.integ = data[15:0];
      REG_UNITY: shadow.unity = data[7:0];
      REG_COMMIT: committed = shadow;
      default: ;
    endcase
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    longint issued;
    longint done;
    ahb_transfer(1'b1, address, data, 3'd2, unused, error, issued, done);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR", data, address));
    else
      model_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    longint issued;
    longint done;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, data, error, issued, done);
    if (error)
      fail($sformatf("read of 0x%04h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (want & mask))
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, want, mask));
  endtask

  task automatic expect_settings_registers(input settings_t set, input string what);
    reg_expect(REG_CHAN, 32'hFFFF_FFFF, set.chan, what);
    reg_expect(REG_SHIFT, 32'hFFFF_FFFF, set.shift, what);
    reg_expect(REG_INTEG, 32'h0000_FFFF, {16'h0, set.integ}, what);
    reg_expect(REG_UNITY, 32'h0000_00FF, {24'h0, set.unity}, what);
  endtask

  function automatic logic [15:0] gain_address(int engine, int word);
    return GAIN_BASE + 16'(engine * 16'h0400) + 16'(4 * word);
  endfunction

  // One attempt; refused is set for an ERROR response.
  task automatic gain_write(input int engine, input int word, input logic [31:0] value, output bit refused);
    logic [31:0] unused;
    longint issued;
    longint done;
    ahb_transfer(1'b1, gain_address(engine, word), value, 3'd2, unused, refused, issued, done);
    if (!refused && !last_abandoned)
      record_gain_write(engine, word, value, issued, done);
  endtask

  task automatic gain_write_retry(input int engine, input int word, input logic [31:0] value);
    bit refused;
    for (int tries = 0; tries < 2000; tries++) begin
      gain_write(engine, word, value, refused);
      if (!refused)
        return;
      repeat (4)
        @(negedge hclk);
    end
    fail($sformatf("gain write to engine %0d word %0d refused 2000 times", engine, word));
  endtask

  task automatic gain_read_retry(input int engine, input int word);
    logic [31:0] data;
    bit refused;
    longint issued;
    longint done;
    for (int tries = 0; tries < 2000; tries++) begin
      ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, refused, issued, done);
      if (!refused) begin
        if (gain_known[engine][word] && data != gain_now[engine][word])
          fail($sformatf("gain word %0d of engine %0d reads 0x%08h, written 0x%08h", word, engine, data, gain_now[engine][word]));
        return;
      end
      repeat (4)
        @(negedge hclk);
    end
    fail($sformatf("gain read of engine %0d word %0d refused 2000 times", engine, word));
  endtask

  // Two GAIN writes with the second address phase in the first one's data phase, so that the second
  // request meets the acknowledge of the first before it has fallen. Called at a falling edge of hclk.
  task automatic gain_write_pair(input int engine, input int first_word, input logic [31:0] first_value,
                                 input int second_word, input logic [31:0] second_value, output bit first_refused,
                                 output bit second_refused);
    int          word [2];
    logic [31:0] value [2];
    longint      issued [2];
    longint      done [2];
    bit          refused [2];
    int          waits;
    word[0] = first_word;
    word[1] = second_word;
    value[0] = first_value;
    value[1] = second_value;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = gain_address(engine, word[0]);
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = next_random(host_random);
    while (other_slave_wait || !hreadyout)
      @(negedge hclk);
    for (int k = 0; k < 2; k++) begin
      @(negedge hclk);
      issued[k] = cycle;
      ahb_issues++;
      if (k == 0) begin
        haddr = gain_address(engine, word[1]);
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        haddr = 16'(next_random(host_random));
        hwrite = 1'b0;
      end
      hwdata = value[k];
      waits = 0;
      while (!hreadyout && waits <= ahb_wait_limit) begin
        @(negedge hclk);
        waits++;
      end
      if (waits > ahb_wait_limit)
        fail($sformatf("pipelined GAIN write to engine %0d word %0d waits more than %0d cycles", engine, word[k], ahb_wait_limit));
      done[k] = cycle;
      refused[k] = hresp;
    end
    @(negedge hclk);
    hwdata = next_random(host_random);
    for (int k = 0; k < 2; k++)
      if (!refused[k])
        record_gain_write(engine, word[k], value[k], issued[k], done[k]);
    first_refused = refused[0];
    second_refused = refused[1];
  endtask

  function automatic logic [31:0] random_gain_word();
    logic [15:0] low;
    logic [15:0] high;
    int pick;
    pick = int'(next_random(host_random) % 16);
    low = 16'(next_random(host_random));
    high = 16'(next_random(host_random));
    if (pick == 0)
      low = 16'hFFFF;
    if (pick == 1)
      high = 16'h0000;
    if (pick == 2)
      low = 16'h8000;
    return {high, low};
  endfunction

  task automatic write_gain_table(input int engine);
    for (int w = 0; w < BEATS; w++)
      gain_write_retry(engine, w, random_gain_word());
    $display("note: gain table of engine %0d written by cycle %0d", engine, cycle - epoch_edge[epoch]);
  endtask

  // SETTINGS COMMIT
  // The bounds on the integration that takes a set follow from the rule that a set stored as pending
  // COMMIT_LEAD cycles before bin select emits an integration's first sample applies to that integration.
  function automatic int first_integration_after(int ep, longint moment, int emit_delay);
    int i;
    i = 0;
    while (frame_line_cycle(ep, integration_start(ep, i)) + emit_delay <= moment)
      i++;
    return i;
  endfunction

  int commit_low = 0;
  int commit_high = 0;
  longint commit_issued = 0;
  settings_t commit_pending_set;
  bit commit_waiting = 1'b0;

  task automatic commit_prepare(input settings_t set);
    if (shadow.chan != set.chan)
      reg_write(REG_CHAN, set.chan);
    if (shadow.shift != set.shift)
      reg_write(REG_SHIFT, set.shift);
    if (shadow.integ != set.integ)
      reg_write(REG_INTEG, {16'h0, set.integ});
    if (shadow.unity != set.unity)
      reg_write(REG_UNITY, {24'h0, set.unity});
  endtask

  task automatic commit_fire();
    logic [31:0] unused;
    bit error;
    longint issued;
    longint done;
    ahb_transfer(1'b1, REG_COMMIT, next_random(host_random), 3'd2, unused, error, issued, done);
    if (error) begin
      fail("COMMIT got ERROR with the core running");
      return;
    end
    committed = shadow;
    commit_issued = issued;
    commit_low = first_integration_after(epoch, issued + COMMIT_LEAD, EMIT_MAX);
    commit_high = first_integration_after(epoch, issued + COMMIT_CROSSING + COMMIT_LEAD, EMIT_MIN);
    if (unresolved_from[epoch] > commit_low)
      unresolved_from[epoch] = commit_low;
    commit_pending_set = shadow;
    commit_waiting = 1'b1;
  endtask

  task automatic commit_issue(input settings_t set);
    commit_prepare(set);
    commit_fire();
  endtask

  // One read of APPLIED; resolves the waiting commit once the set is applied.
  task automatic commit_poll(output bit resolved);
    logic [31:0] data;
    int applied;
    resolved = 1'b0;
    reg_read(REG_APPLIED, data);
    if (data[8])
      return;
    applied = int'(data[7:0]);
    if (applied < commit_low || applied > commit_high)
      fail($sformatf("APPLIED gives integration %0d for a commit at cycle %0d; the boundary allows %0d to %0d", applied,
                     commit_issued - epoch_edge[epoch], commit_low, commit_high));
    add_change(epoch, applied, commit_pending_set);
    unresolved_from[epoch] = NONE;
    commit_waiting = 1'b0;
    resolved = 1'b1;
  endtask

  task automatic commit_wait(output int applied);
    bit resolved;
    longint deadline;
    deadline = cycle + 3 * FRAME_CYCLES * (int'(settings_of(epoch, NONE).integ) + 2);
    forever begin
      commit_poll(resolved);
      if (resolved)
        break;
      if (cycle > deadline) begin
        fail("committed set never applied");
        unresolved_from[epoch] = NONE;
        commit_waiting = 1'b0;
        break;
      end
      repeat (16)
        @(negedge hclk);
    end
    applied = change_first[epoch][change_count[epoch] - 1];
  endtask

  task automatic commit_settings(input settings_t set, output int applied);
    commit_issue(set);
    commit_wait(applied);
  endtask

  task automatic wait_core_cycle(input longint moment);
    while (cycle < moment)
      @(negedge hclk);
  endtask

  task automatic wait_status_clear();
    logic [31:0] data;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(REG_STATUS, data);
      if (data[0] == 1'b0)
        return;
    end
    fail("STATUS still shows the core in reset");
  endtask

  // RUNS
  logic [15:0] bad_addresses [14] = '{16'h0001, 16'h0002, 16'h0003, 16'h0006, 16'h100E, 16'h0020, 16'h0024, 16'h0100,
                                      16'h0FFC, 16'h3000, 16'h3FFC, 16'h4000, 16'h8000, 16'hFFFC};

  task automatic finish_run();
    repeat (300)
      @(posedge clk);
    $display("spectra: %0d checked, %0d past the model's frames, %0d packets cut by resets", checked_spectra, unchecked_spectra,
             aborted_packets);
    $display("note: longest idle stream before a waiting spectrum: %0d cycles", longest_wait);
    $display("note: %0d packet switches between engines at full rate, %0d of them within a column, the shortest %0d cycles",
             full_rate_switches, column_switches, full_rate_switches > 0 ? shortest_switch : 0);
    if (checked_spectra == 0 && test_name != "registers" && test_name != "core_reset_gain")
      fail("no spectrum was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic run_workload();
    longint start;
    longint window;
    longint count;
    int periods;
    load_case("tones");
    check_round_robin = 1'b1;
    power_up();
    wait_for_spectra(0, 5, 9 * FRAME_CYCLES);

    // throughput over whole integration periods, engine 0's spectra as the period marks
    periods = 4;
    start = first_beat_cycle[0][1];
    window = longint'(periods) * FRAME_CYCLES;
    count = 0;
    foreach (transfers[i])
      if (transfers[i] >= start && transfers[i] < start + window)
        count++;
    $display("FIGURE fine_channels_per_kcycle %0.1f", real'(2 * count) * 1000.0 / real'(window));
    $display("FIGURE workload_window_start_ns %0.1f", real'(start) * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", real'(start + window) * period_ns);
    $display("FIGURE cycles %0d", cycle);
    if (2 * count != longint'(periods) * ENGINES * BINS)
      fail($sformatf("%0d fine channels in %0d integration periods, expected %0d", 2 * count, periods, periods * ENGINES * BINS));
    if (full_rate_switches < ENGINES - 1 || column_switches < ENGINES - 2)
      fail($sformatf("%0d packet switches between engines at full rate, %0d within a column, expected a round at least",
                     full_rate_switches, column_switches));
  endtask

  task automatic run_stalls();
    load_case("tones");
    ready_mode = READY_RANDOM;
    check_round_robin = 1'b1;
    power_up();
    wait_for_spectra(0, 5, 9 * FRAME_CYCLES);
  endtask

  // Engine 2's spectrum is held near its end in every round and released one cycle later each time, so
  // that its last beat moves across the cycle at which its next bank completes. While the engines after
  // it are read, engine 2 waits for its turn and must take a GAIN access. Where its last beat came just
  // before the completion, its ready was still high when the new bank arrived, and an engine that
  // started on that stale ready would refuse the access. The rounds are timed from the first beat of the
  // run, one integration of one frame apart.
  localparam int LATE_ENGINE = 2;
  localparam int LATE_HOLD_BEAT = 244;
  localparam int LATE_FIRST_LEAD = 36;   // release before the round's completion mark, first round
  localparam int LATE_ROUNDS = 24;

  // A seq of -1 takes a packet of any integration.
  task automatic wait_packet_beat(input int engine, input int seq, input int at_beat);
    while (!(beat >= at_beat && packet_engine[open_slot] == engine && (seq < 0 || packet_seq[open_slot] == seq)))
      @(posedge clk);
  endtask

  task automatic late_end_sweep();
    logic [31:0] data;
    logic [31:0] value;
    bit refused;
    longint first_offer;
    longint mark;
    int first_integration;
    int integration;
    int boundary_round;
    int word;

    first_offer = first_beat_cycle[0][0];
    first_integration = int'((cycle - first_offer) / FRAME_CYCLES) + 2;
    boundary_round = -1;
    for (int round = 1; round <= LATE_ROUNDS && boundary_round < 0; round++) begin
      integration = first_integration + round - 1;
      mark = first_offer + longint'(integration + 1) * FRAME_CYCLES;
      wait_packet_beat(LATE_ENGINE, integration, LATE_HOLD_BEAT);
      @(negedge clk);
      hold_from[holds] = cycle + 1;
      hold_to[holds] = mark - LATE_FIRST_LEAD + round;
      holds++;

      // the second engine after it, once the held spectrum has ended
      while (cycle < hold_to[holds - 1] + 100)
        @(posedge clk);
      wait_packet_beat((LATE_ENGINE + 2) % ENGINES, -1, 32);
      @(negedge hclk);
      word = (13 * round) % BEATS;
      value = next_random(host_random);
      gain_write(LATE_ENGINE, word, value, refused);
      if (refused)
        fail($sformatf("gain write to engine %0d refused while engine %0d is read and engine %0d waits (round %0d)",
                       LATE_ENGINE, packet_engine[open_slot], LATE_ENGINE, round));
      else
        gain_read_retry(LATE_ENGINE, word);

      reg_read(REG_OVERRUN, data);
      if (data[LATE_ENGINE])
        boundary_round = round;
      reg_write(REG_OVERRUN, 32'h0000_00FF);
      $display("note: round %0d released engine %0d %0d cycles before the completion mark of integration %0d, OVERRUN 0x%02h",
               round, LATE_ENGINE, LATE_FIRST_LEAD - round, integration + 1, data[7:0]);
    end
    if (boundary_round < 0)
      fail($sformatf("engine %0d never dropped an integration; its last beat did not reach the completion", LATE_ENGINE));
    else if (boundary_round < 6)
      fail($sformatf("engine %0d dropped an integration in round %0d; the sweep starts too close to the completion",
                     LATE_ENGINE, boundary_round));
    wait_for_spectra(0, first_integration + boundary_round + 1, 4 * FRAME_CYCLES);
  endtask

  task automatic run_overrun();
    logic [31:0] data;
    bit refused;
    int reading;
    load_case("tones");
    power_up();
    hold_from[0] = epoch_edge[0] + 3 * FRAME_CYCLES + 6500;
    hold_to[0] = hold_from[0] + 2 * FRAME_CYCLES + 1000;
    holds = 1;
    wait_core_cycle(hold_from[0] - 100);
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN before the hold-off");

    // gain accesses during the hold-off end at once: refused for the engine whose spectrum is held
    // in the middle, performed for the engines that wait to start
    wait_core_cycle(hold_from[0] + 3000);
    if (beat == 0)
      fail("bench: no spectrum is held in the middle");
    reading = packet_engine[open_slot];
    for (int e = 0; e < ENGINES; e++) begin
      gain_write(e, 3 * e, next_random(host_random), refused);
      if (refused != (e == reading))
        fail($sformatf("gain write to engine %0d during the hold-off %s (engine %0d is being read)", e,
                       refused ? "refused" : "performed", reading));
    end
    wait_for_spectra(0, 5, 10 * FRAME_CYCLES);
    @(negedge hclk);
    for (int e = 0; e < ENGINES; e++)
      if (dropped[0][e] == 0)
        fail($sformatf("engine %0d dropped nothing during a hold-off of %0d cycles", e, hold_to[0] - hold_from[0]));
    reg_read(REG_OVERRUN, data);
    for (int e = 0; e < ENGINES; e++)
      if (data[e] != (dropped[0][e] != 0))
        fail($sformatf("OVERRUN bit %0d is %0d, engine dropped %0d integrations", e, data[e], dropped[0][e]));
    reg_write(REG_OVERRUN, 32'h0000_005A);
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, data & ~32'h5A, "OVERRUN after clearing four bits");
    reg_write(REG_OVERRUN, 32'hFFFF_FFFF);
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN after clearing");

    late_end_sweep();
  endtask

  // Expects an ERROR response and no change to the settings registers.
  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    longint issued;
    longint done;
    ahb_transfer(write, address, next_random(host_random), size, data, error, issued, done);
    if (!error)
      fail($sformatf("%s: %s of 0x%04h with hsize %0d got OKAY", what, write ? "write" : "read", address, size));
    else if (last_waits != 1)
      fail($sformatf("%s: ERROR at 0x%04h took %0d wait cycles", what, address, last_waits));
  endtask

  task automatic expect_okay_no_wait(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] data);
    bit error;
    longint issued;
    longint done;
    ahb_transfer(write, address, value, 3'd2, data, error, issued, done);
    if (error)
      fail($sformatf("%s of 0x%04h got ERROR", write ? "write" : "read", address));
    else if (last_waits != 0)
      fail($sformatf("register access at 0x%04h took %0d wait cycles", address, last_waits));
    if (write && !error)
      model_write(address, value);
  endtask

  // One IDLE or BUSY cycle with the slave selected: OKAY with no wait and no effect.
  task automatic idle_transfer(input logic [1:0] kind, input logic [15:0] address);
    hsel = 1'b1;
    htrans = kind;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    hwdata = next_random(host_random);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = next_random(host_random);
    if (!hreadyout || hresp)
      fail($sformatf("%s transfer at 0x%04h: hreadyout %0d, hresp %0d", kind == 2'b00 ? "IDLE" : "BUSY", address, hreadyout, hresp));
    @(negedge hclk);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] gain_in_reset;
    bit error;
    longint issued;
    longint done;
    settings_t expected;

    load_case("tones");

    // registers while the core is held in reset
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6)
      @(negedge hclk);
    release_fabric_reset();
    repeat (4)
      @(negedge hclk);
    expect_settings_registers(RESET_SETTINGS, "reset value with the core in reset");
    reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED reset value");
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN reset value");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS with the core in reset");
    expect_error(1'b1, REG_COMMIT, 3'd2, "COMMIT write with the core in reset");
    expect_error(1'b0, REG_COMMIT, 3'd2, "COMMIT read with the core in reset");
    gain_in_reset = next_random(host_random);
    ahb_transfer(1'b1, gain_address(3, 17), gain_in_reset, 3'd2, data, error, issued, done);
    if (!error || last_waits != 1)
      fail($sformatf("GAIN write with the core in reset: ERROR %0d after %0d wait cycles", error, last_waits));
    expect_error(1'b0, gain_address(5, 200), 3'd2, "GAIN read with the core in reset");
    reg_write(REG_CHAN, 32'h0123_4567);
    reg_expect(REG_CHAN, 32'hFFFF_FFFF, 32'h0123_4567, "CHAN written with the core in reset");
    reg_write(REG_CHAN, RESET_SETTINGS.chan);

    // core running
    release_core_reset();
    wait_status_clear();
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS with the core running");
    repeat (20)
      @(negedge hclk);
    reg_expect(REG_COMMIT, 32'hFFFF_FFFF, 32'h0, "COMMIT after the reset values were resent");

    // read and write every settings register
    for (int k = 0; k < 6; k++) begin
      expected.chan = next_random(host_random);
      expected.shift = next_random(host_random);
      expected.integ = 16'(next_random(host_random));
      expected.unity = 8'(next_random(host_random));
      if (k == 0)
        expected = '{chan: 32'hFFFF_FFFF, shift: 32'hFFFF_FFFF, integ: 16'hFFFF, unity: 8'hFF};
      if (k == 1)
        expected = '{chan: 32'h0, shift: 32'h0, integ: 16'h0, unity: 8'h0};
      expect_okay_no_wait(1'b1, REG_CHAN, expected.chan, data);
      expect_okay_no_wait(1'b1, REG_SHIFT, expected.shift, data);
      expect_okay_no_wait(1'b1, REG_INTEG, {16'(next_random(host_random)), expected.integ}, data);
      expect_okay_no_wait(1'b1, REG_UNITY, {24'(next_random(host_random)), expected.unity}, data);
      expect_settings_registers(expected, "settings register read back");
    end

    // ERROR responses, each without effect
    expected = shadow;
    foreach (bad_addresses[i]) begin
      expect_error(1'b1, bad_addresses[i], 3'd2, "unmapped or unaligned address");
      expect_error(1'b0, bad_addresses[i], 3'd2, "unmapped or unaligned address");
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1'b1, REG_CHAN, 3'(size), "hsize other than 2");
      expect_error(1'b0, REG_SHIFT, 3'(size), "hsize other than 2");
      expect_error(1'b1, gain_address(size, 3 * size), 3'(size), "hsize other than 2");
      expect_error(1'b0, gain_address(7 - size, 5 * size), 3'(size), "hsize other than 2");
    end
    expect_error(1'b1, REG_APPLIED, 3'd2, "write to APPLIED");
    expect_error(1'b1, REG_STATUS, 3'd2, "write to STATUS");
    expect_settings_registers(expected, "settings after refused writes");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a refused write");

    // IDLE, BUSY and unselected transfers
    idle_transfer(2'b00, REG_CHAN);
    idle_transfer(2'b01, REG_SHIFT);
    idle_transfer(2'b00, 16'h0FF0);
    idle_transfer(2'b01, 16'h8001);
    hsel = 1'b0;
    htrans = 2'b10;
    haddr = REG_UNITY;
    hwrite = 1'b1;
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = 32'h0;
    if (!hreadyout || hresp)
      fail("unselected transfer changed hreadyout or hresp");
    @(negedge hclk);
    expect_settings_registers(expected, "settings after IDLE, BUSY and unselected transfers");

    // address phase held by another slave's wait states
    other_slave_wait = 1'b1;
    fork
      ahb_transfer(1'b1, REG_CHAN, 32'hA5A5_0F0F, 3'd2, data, error, issued, done);
      begin
        repeat (3)
          @(negedge hclk);
        @(posedge hclk);
        #0.1;
        other_slave_wait = 1'b0;
      end
    join
    if (error)
      fail("write after another slave's wait states got ERROR");
    model_write(REG_CHAN, 32'hA5A5_0F0F);
    reg_expect(REG_CHAN, 32'hFFFF_FFFF, 32'hA5A5_0F0F, "write whose address phase waited for hready");

    // pipelined transfers: each address phase during the previous data phase
    value = next_random(host_random);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = REG_SHIFT;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    haddr = REG_SHIFT;
    hwrite = 1'b0;
    hwdata = value;
    if (!hreadyout)
      fail("register write inserted a wait state");
    @(negedge hclk);
    haddr = REG_UNITY;
    hwrite = 1'b1;
    hwdata = next_random(host_random);
    if (!hreadyout || hresp || hrdata != value)
      fail($sformatf("read right after a write of 0x%08h returned 0x%08h (hreadyout %0d, hresp %0d)", value, hrdata, hreadyout, hresp));
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_005A;
    if (!hreadyout || hresp)
      fail("pipelined read inserted a wait state");
    @(negedge hclk);
    model_write(REG_SHIFT, value);
    model_write(REG_UNITY, 32'h0000_005A);
    reg_expect(REG_SHIFT, 32'hFFFF_FFFF, value, "pipelined write");
    reg_expect(REG_UNITY, 32'h0000_00FF, 32'h0000_005A, "pipelined write after a read");

    // sticky bits cannot be set from the bus
    reg_write(REG_OVERRUN, 32'hFFFF_FFFF);
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN after writing ones");

    // gain windows of every engine, first and last words included
    for (int e = 0; e < ENGINES; e++) begin
      gain_write_retry(e, (37 * e + 11) % BEATS, {8'(e), 24'(next_random(host_random))});
      gain_write_retry(e, e == 0 ? 0 : BEATS - 1, {24'(next_random(host_random)), 8'(e)});
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      gain_read_retry(e, (37 * e + 11) % BEATS);
      gain_read_retry(e, e == 0 ? 0 : BEATS - 1);
    end

    // the GAIN write made with the core in reset was not performed
    for (int tries = 0; tries <= 100; tries++) begin
      ahb_transfer(1'b0, gain_address(3, 17), 32'h0, 3'd2, data, error, issued, done);
      if (!error)
        break;
      if (tries == 100)
        fail("GAIN read of engine 3 refused 100 times");
      repeat (4)
        @(negedge hclk);
    end
    if (!error && data == gain_in_reset)
      fail($sformatf("gain word 17 of engine 3 holds 0x%08h, written while the core was in reset", data));

    // COMMIT while a set is in flight, then APPLIED
    expected = '{chan: 32'hFEDC_BA98, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};
    reg_write(REG_CHAN, expected.chan);
    reg_write(REG_SHIFT, expected.shift);
    reg_write(REG_INTEG, 32'h0);
    reg_write(REG_UNITY, 32'hFF);
    reg_write(REG_COMMIT, 32'h1);
    reg_write(REG_COMMIT, 32'h0);
    for (int tries = 0; tries <= 40; tries++) begin
      reg_read(REG_COMMIT, data);
      if (data[0] == 1'b0)
        break;
      if (tries == 40)
        fail("COMMIT keeps showing a set in flight");
    end
    reg_expect(REG_APPLIED, 32'h0000_0100, 32'h0000_0100, "APPLIED right after COMMIT");
    commit_low = first_integration_after(epoch, cycle - 200 + COMMIT_LEAD, EMIT_MAX);
    commit_high = first_integration_after(epoch, cycle + COMMIT_CROSSING + COMMIT_LEAD, EMIT_MIN);
    commit_pending_set = expected;
    commit_issued = cycle;
    unresolved_from[epoch] = commit_low;
    commit_waiting = 1'b1;
    commit_wait(value);
    $display("note: set committed at cycle %0d applied at integration %0d", commit_issued - epoch_edge[epoch], value);

    // first transfer after hresetn, in the cycle in which the slave leaves reset
    assert_fabric_reset();
    repeat (3)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_UNITY, 32'h0000_00C3, 3'd2, data, error, issued, done);
    if (error)
      fail("write in the first cycle after hresetn got ERROR");
    model_write(REG_UNITY, 32'h0000_00C3);
    reg_expect(REG_UNITY, 32'h0000_00FF, 32'h0000_00C3, "write in the first cycle after hresetn");
    reg_expect(REG_CHAN, 32'hFFFF_FFFF, RESET_SETTINGS.chan, "CHAN after hresetn");
    reg_expect(REG_SHIFT, 32'hFFFF_FFFF, RESET_SETTINGS.shift, "SHIFT after hresetn");
    reg_expect(REG_INTEG, 32'h0000_FFFF, 32'h0, "INTEG after hresetn");
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN after hresetn");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after hresetn");
    assert_fabric_reset();
    repeat (3)
      @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_UNITY, 32'h0, 3'd2, data, error, issued, done);
    if (error || data[7:0] != 8'hFF)
      fail($sformatf("read in the first cycle after hresetn: ERROR %0d, UNITY 0x%08h", error, data));
  endtask

  task automatic wait_status_set();
    logic [31:0] data;
    for (int tries = 0; tries < 50; tries++) begin
      reg_read(REG_STATUS, data);
      if (data[0] == 1'b1)
        return;
    end
    fail("STATUS never showed the core in reset");
  endtask

  // A GAIN write that ended with ERROR across rst_n leaves the word at its old or its new value, and
  // every later read returns the value that the first one found.
  task automatic check_cut_gain_word(input int engine, input int word, input logic [31:0] data, input logic [31:0] old_value,
                                     input logic [31:0] value, input bit refused, inout bit held_known,
                                     inout logic [31:0] held, input string when);
    if (held_known && data != held)
      fail($sformatf("gain word %0d of engine %0d reads 0x%08h %s, expected 0x%08h; the write across rst_n got %s", word,
                     engine, data, when, held, refused ? "ERROR" : "OKAY"));
    else if (!held_known && data != old_value && data != value)
      fail($sformatf("gain word %0d of engine %0d reads 0x%08h %s after a write that got ERROR across rst_n; old 0x%08h, new 0x%08h",
                     word, engine, data, when, old_value, value));
    held = data;
    held_known = 1'b1;
  endtask

  task automatic run_core_reset_gain();
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] held;
    bit held_known;
    bit refused;
    bit error;
    longint issued;
    longint done;
    longint write_issued;
    longint released;
    longint access_done;
    int engine;
    int word;
    int outcome_okay;
    int outcome_kept;
    int outcome_performed;

    load_case("tones");
    power_up();
    wait_status_clear();
    outcome_okay = 0;
    outcome_kept = 0;
    outcome_performed = 0;
    for (int k = 0; k < 72; k++) begin
      engine = k % ENGINES;
      word = (5 * k + 3) % BEATS;
      old_value = next_random(host_random);
      value = ~old_value;
      gain_write_retry(engine, word, old_value);

      // rst_n falls k core cycles after the address phase of the access
      fork
        begin
          ahb_transfer(1'b1, gain_address(engine, word), value, 3'd2, unused, refused, write_issued, done);
          access_done = cycle;
        end
        begin
          int issues;
          issues = ahb_issues;
          while (ahb_issues == issues)
            @(negedge clk);
          repeat (k)
            @(negedge clk);
          rst_n = 1'b0;
          core_reset_at = cycle;
          repeat (32)
            @(negedge clk);
          rst_n = 1'b1;
          start_epoch(cycle);
          released = cycle;
        end
      join
      if (access_done > released)
        fail($sformatf("gain access at offset %0d ended %0d cycles after rst_n was released", k, access_done - released));
      held_known = !refused;
      held = value;

      // first fabric cycle after rst_n: a register access, then a GAIN access
      @(negedge hclk);
      reg_expect(REG_CHAN, 32'hFFFF_FFFF, shadow.chan, "register read in the first cycle after rst_n");
      ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, error, issued, done);
      if (!error)
        check_cut_gain_word(engine, word, data, old_value, value, refused, held_known, held, "right after rst_n");

      // the first access after the core-in-reset flag fell is performed
      wait_status_clear();
      ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, error, issued, done);
      if (error)
        fail($sformatf("first GAIN access after the core-in-reset flag fell got ERROR (offset %0d)", k));
      else
        check_cut_gain_word(engine, word, data, old_value, value, refused, held_known, held,
                            "in the first access after the core-in-reset flag fell");

      // a write cut by the reset is not performed after it
      repeat (8)
        @(negedge hclk);
      ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, error, issued, done);
      if (error)
        fail("GAIN read after the core-in-reset flag fell got ERROR");
      else
        check_cut_gain_word(engine, word, data, old_value, value, refused, held_known, held,
                            $sformatf("after the reset at offset %0d", k));

      if (!refused)
        outcome_okay++;
      else if (held_known && held == value) begin
        outcome_performed++;
        record_gain_write(engine, word, value, write_issued, core_reset_at);
      end else
        outcome_kept++;
    end
    $display("note: gain writes across rst_n: %0d OKAY, %0d ERROR and performed, %0d ERROR and not performed", outcome_okay,
             outcome_performed, outcome_kept);
    if (outcome_okay == 0 || outcome_performed + outcome_kept == 0)
      fail("the sweep did not reach both responses of a gain write across rst_n");

    // GAIN accesses made while STATUS shows the core in reset are not performed
    for (int e = 0; e < ENGINES; e++) begin
      word = (29 * e + 7) % BEATS;
      old_value = next_random(host_random);
      value = ~old_value;
      gain_write_retry(e, word, old_value);
      assert_core_reset();
      wait_status_set();
      ahb_transfer(1'b1, gain_address(e, word), value, 3'd2, unused, error, issued, done);
      if (!error)
        fail($sformatf("GAIN write to engine %0d made while STATUS shows the core in reset got OKAY", e));
      ahb_transfer(1'b0, gain_address(e, word), 32'h0, 3'd2, data, error, issued, done);
      if (!error)
        fail($sformatf("GAIN read of engine %0d made while STATUS shows the core in reset got OKAY", e));
      reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS after GAIN accesses during a core reset");
      while (cycle < core_reset_at + 32)
        @(negedge clk);
      release_core_reset();

      // first access after the flag fell: a read of the word, or a write to its neighbour
      wait_status_clear();
      if (e % 2 == 0) begin
        ahb_transfer(1'b0, gain_address(e, word), 32'h0, 3'd2, data, error, issued, done);
        if (error)
          fail($sformatf("first GAIN access after the core-in-reset flag fell got ERROR (engine %0d)", e));
        else if (data != old_value)
          fail($sformatf("gain word %0d of engine %0d reads 0x%08h after a write made during the core reset; written before 0x%08h",
                         word, e, data, old_value));
      end else begin
        gain_write(e, word + 1, value ^ 32'h00FF_FF00, refused);
        if (refused)
          fail($sformatf("first GAIN access after the core-in-reset flag fell got ERROR (engine %0d)", e));
        gain_read_retry(e, word + 1);
      end
      gain_read_retry(e, word);
    end
  endtask

  // Settings for which the tones case has power files: channels 0 to 7 at shifts 2, 4 and 6, and
  // channels 8 to 15 at shift 4.
  function automatic settings_t random_settings(int max_length);
    settings_t set;
    int channel;
    int pick;
    set = RESET_SETTINGS;
    for (int e = 0; e < ENGINES; e++) begin
      channel = int'(next_random(host_random) % 16);
      pick = int'(next_random(host_random) % 3);
      set.chan[4 * e +: 4] = 4'(channel);
      set.shift[4 * e +: 4] = (channel >= 8 || pick == 0) ? 4'd4 : (pick == 1 ? 4'd2 : 4'd6);
    end
    set.integ = 16'(next_random(host_random) % max_length);
    return set;
  endfunction

  // Reads APPLIED until bit 8 clears. Every read with the bit set must give pending_value, and the
  // first read without it must name an integration from low to high, which is returned (-1 if none).
  task automatic applied_poll(input logic [31:0] pending_value, input int low, input int high, input string what,
                              output int integration);
    logic [31:0] data;
    longint deadline;
    integration = -1;
    deadline = cycle + 3 * FRAME_CYCLES;
    forever begin
      reg_read(REG_APPLIED, data);
      if (!data[8])
        break;
      if (data != pending_value) begin
        fail($sformatf("%s: APPLIED reads 0x%08h while the set is pending, expected 0x%08h", what, data, pending_value));
        return;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: APPLIED still reads 0x%08h after %0d cycles", what, data, 3 * FRAME_CYCLES));
        return;
      end
      repeat (16)
        @(negedge hclk);
    end
    integration = int'(data[7:0]);
    if (data[31:8] != 24'h0 || integration < low || integration > high)
      fail($sformatf("%s: APPLIED reads 0x%08h once applied, expected integration %0d to %0d", what, data, low, high));
  endtask

  // Waits for APPLIED to report the set that the fabric resends after hresetn. No older set is
  // pending in the core at the calls, so [7:0] keeps its reset value until then.
  task automatic resolve_resend(input longint moment);
    int applied;
    commit_low = first_integration_after(epoch, moment + COMMIT_LEAD, EMIT_MAX);
    commit_high = first_integration_after(epoch, moment + COMMIT_CROSSING + COMMIT_LEAD, EMIT_MIN);
    if (unresolved_from[epoch] > commit_low)
      unresolved_from[epoch] = commit_low;
    applied_poll(32'h0000_0100, commit_low, commit_high, "set resent after hresetn", applied);
    if (applied >= 0) begin
      add_change(epoch, applied, RESET_SETTINGS);
      $display("note: reset values resent after hresetn applied at integration %0d", applied);
    end
    unresolved_from[epoch] = NONE;
  endtask

  // After a core reset with a committed set that differs from the reset values, integration 0 takes
  // either; the spectra decide which, and APPLIED must agree.
  task automatic check_start_applied(input int ep, input logic [31:0] data);
    if (data[8])
      fail($sformatf("APPLIED still shows a set waiting after the core reset (0x%08h)", data));
    else if (start_choice[ep] < 0)
      fail("no spectrum decided which set integration 0 used after the core reset");
    else if (start_choice[ep] == 1 && data[7:0] != 8'd0)
      fail($sformatf("APPLIED gives integration %0d, but integration 0 used the resent set", data[7:0]));
    else if (start_choice[ep] == 0 && data[7:0] != 8'd1)
      fail($sformatf("APPLIED gives integration %0d, but integration 0 used the reset values", data[7:0]));
  endtask

  task automatic run_resets_alone();
    settings_t first_set;
    settings_t second_set;
    logic [31:0] data;
    bit error;
    longint issued;
    longint done;
    logic [31:0] applied_after_reset;
    logic [31:0] old_value;
    logic [31:0] value;
    bit refused;
    longint moment;
    int applied;
    int engine;
    int word;

    load_case("tones");
    power_up();
    wait_core_cycle(epoch_edge[0] + 600);
    first_set = '{chan: 32'hFEDC_BA98, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};
    commit_settings(first_set, applied);
    wait_core_cycle(epoch_edge[0] + FRAME_CYCLES + 2000);
    second_set = '{chan: 32'h0123_4567, shift: 32'h2266_2266, integ: 16'h0, unity: 8'hFF};
    commit_settings(second_set, applied);
    if (applied < 2)
      fail("bench: second commit applied too early for an unambiguous APPLIED after the core reset");

    // rst_n alone during the readout of integration 1
    wait_core_cycle(epoch_edge[0] + 2 * FRAME_CYCLES + 7300);
    core_reset(40);
    @(negedge hclk);
    reg_expect(REG_CHAN, 32'hFFFF_FFFF, second_set.chan, "CHAN read in the first cycle after rst_n");
    expect_settings_registers(second_set, "settings after rst_n alone");
    wait_status_clear();
    wait_core_cycle(epoch_edge[1] + FRAME_CYCLES + EMIT_MAX + 200);
    reg_read(REG_APPLIED, applied_after_reset);

    // hresetn alone during the readout of integration 1 of the new epoch
    wait_core_cycle(epoch_edge[1] + 2 * FRAME_CYCLES + 6900);
    assert_fabric_reset();
    repeat (5)
      @(negedge hclk);
    hresetn = 1'b1;
    moment = cycle;
    ahb_transfer(1'b0, REG_CHAN, 32'h0, 3'd2, data, error, issued, done);
    if (error || data != RESET_SETTINGS.chan)
      fail($sformatf("read in the first cycle after hresetn: ERROR %0d, CHAN 0x%08h", error, data));
    expect_settings_registers(RESET_SETTINGS, "settings after hresetn alone");
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN after hresetn alone");
    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after hresetn alone");
    resolve_resend(moment);

    // hresetn alone in each cycle of a GAIN handshake: the fabric waits for the core to finish it
    for (int k = 0; k < 64; k += 2) begin
      engine = k % ENGINES;
      word = (11 * k + 5) % BEATS;
      old_value = next_random(host_random);
      value = ~old_value;
      gain_write_retry(engine, word, old_value);
      fork
        gain_write(engine, word, value, refused);
        begin
          int issues;
          issues = ahb_issues;
          while (ahb_issues == issues)
            @(negedge clk);
          repeat (k)
            @(negedge clk);
          assert_fabric_reset();
          repeat (3)
            @(negedge hclk);
          release_fabric_reset();
        end
      join
      for (int tries = 0; tries < 100; tries++) begin
        ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, error, issued, done);
        if (!error)
          break;
        repeat (8)
          @(negedge hclk);
      end
      if (error)
        fail("GAIN read after hresetn refused 100 times");
      else if (data != old_value && data != value)
        fail($sformatf("gain word %0d of engine %0d reads 0x%08h after a write cut by hresetn; old 0x%08h, new 0x%08h",
                       word, engine, data, old_value, value));
      gain_write_retry(engine, word, old_value ^ 32'h0F0F_0F0F);
      gain_read_retry(engine, word);
    end

    wait_for_spectra(1, 4, 6 * FRAME_CYCLES);
    check_start_applied(1, applied_after_reset);
    for (int e = 0; e < ENGINES; e++)
      if (last_seq[0][e] < 0)
        fail($sformatf("engine %0d delivered nothing before the core reset", e));
  endtask

  // Both resets at their minimum lengths. The fabric side reads CHAN in its first cycle out of reset.
  task automatic both_resets();
    logic [31:0] data;
    bit error;
    longint issued;
    longint done;
    fork
      core_reset(32);
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        shadow = RESET_SETTINGS;
        committed = RESET_SETTINGS;
        repeat (4)
          @(negedge hclk);
        hresetn = 1'b1;
        ahb_transfer(1'b0, REG_CHAN, 32'h0, 3'd2, data, error, issued, done);
        if (error || data != RESET_SETTINGS.chan)
          fail($sformatf("read in the first cycle after hresetn: ERROR %0d, CHAN 0x%08h", error, data));
        reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED right after both resets");
      end
    join
  endtask

  task automatic after_both_resets();
    logic [31:0] data;
    expect_settings_registers(RESET_SETTINGS, "settings after both resets");
    reg_expect(REG_OVERRUN, 32'hFFFF_FFFF, 32'h0, "OVERRUN after both resets");
    wait_status_clear();
    reg_expect(REG_COMMIT, 32'h0000_0001, 32'h0, "COMMIT after both resets");
  endtask

  task automatic run_resets_both();
    settings_t set;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit refused;
    bit error;
    longint issued;
    longint done;
    int applied;
    int engine;
    int word;

    load_case("tones");
    ready_mode = READY_RANDOM;
    power_up();

    // random traffic, then both resets in the middle of it
    wait_core_cycle(epoch_edge[0] + 600);
    set = random_settings(2);
    commit_settings(set, applied);
    for (int k = 0; k < 40; k++)
      gain_write_retry(k % ENGINES, host_range(0, BEATS - 1), next_random(host_random));
    wait_core_cycle(epoch_edge[0] + FRAME_CYCLES + host_range(6000, 8400));
    both_resets();
    after_both_resets();

    // both resets in each cycle of a COMMIT handshake
    for (int k = 0; k < 48; k++) begin
      set = random_settings(1);
      reg_write(REG_CHAN, set.chan);
      reg_write(REG_SHIFT, set.shift);
      fork
        ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'd2, data, error, issued, done);
        begin
          int issues;
          issues = ahb_issues;
          while (ahb_issues == issues)
            @(negedge clk);
          repeat (k)
            @(negedge clk);
          both_resets();
        end
      join
      after_both_resets();
      reg_write(REG_COMMIT, 32'h1);
    end

    // both resets in each cycle of a GAIN handshake
    for (int k = 0; k < 64; k++) begin
      engine = k % ENGINES;
      word = (7 * k + 1) % BEATS;
      old_value = next_random(host_random);
      value = ~old_value;
      gain_write_retry(engine, word, old_value);
      fork
        gain_write(engine, word, value, refused);
        begin
          int issues;
          issues = ahb_issues;
          while (ahb_issues == issues)
            @(negedge clk);
          repeat (k)
            @(negedge clk);
          both_resets();
        end
      join
      after_both_resets();
      ahb_transfer(1'b0, gain_address(engine, word), 32'h0, 3'd2, data, error, issued, done);
      if (error)
        fail("GAIN read after both resets got ERROR");
      else if (data != old_value && data != value)
        fail($sformatf("gain word %0d of engine %0d reads 0x%08h after a write cut by both resets; old 0x%08h, new 0x%08h",
                       word, engine, data, old_value, value));
      gain_write_retry(engine, word, next_random(host_random));
      gain_read_retry(engine, word);
    end

    // spectra after the last reset use the reset values
    wait_for_spectra(epoch, 1, 4 * FRAME_CYCLES);
  endtask

  // A write aimed at an engine in the middle of its readout must be refused.
  task automatic gain_write_at_readout(input int engine, inout int hits);
    bit refused;
    if (beat >= 16 && beat < 200 && packet_engine[open_slot] == engine) begin
      gain_write(engine, host_range(0, BEATS - 1), random_gain_word(), refused);
      if (!refused)
        fail($sformatf("gain write to engine %0d during its readout got OKAY", engine));
      hits++;
    end
  endtask

  task automatic run_gains();
    settings_t set;
    bit resolved;
    int applied;
    int hits;

    load_case("tones");
    strict_refusal = 1'b1;
    power_up();
    wait_status_clear();

    // engine 2 gets a table before any readout, engine 6 while readouts run
    write_gain_table(2);
    set = RESET_SETTINGS;
    set.unity = 8'hFB;
    commit_issue(set);
    for (int w = 0; w < BEATS; w++) begin
      gain_write_retry(6, w, random_gain_word());
      if (commit_waiting)
        commit_poll(resolved);
    end
    $display("note: gain table of engine 6 written by cycle %0d", cycle - epoch_edge[0]);
    while (commit_waiting) begin
      commit_poll(resolved);
      repeat (16)
        @(negedge hclk);
    end

    // length 3 and engine 6 off the bypass just before frame 4; integration 3 is read after it
    if (cycle > frame_line_cycle(0, 4) - 300)
      fail("bench: gain tables took too long");
    set.integ = 16'd2;
    set.unity = 8'hBB;
    commit_prepare(set);
    wait_core_cycle(frame_line_cycle(0, 4) - 200);
    commit_fire();
    commit_wait(applied);
    if (applied != 4)
      fail($sformatf("set committed 200 cycles before frame 4 applied at integration %0d", applied));

    // new table for engine 2 while its spectra use the old one; some writes aimed at its readout
    hits = 0;
    for (int w = BEATS - 1; w >= 0; w--) begin
      gain_write_at_readout(2, hits);
      gain_write_retry(2, w, random_gain_word());
      if (w % 16 == 0)
        gain_read_retry(6, host_range(0, BEATS - 1));
    end
    $display("note: gain table of engine 2 rewritten by cycle %0d", cycle - epoch_edge[0]);

    // engine 2 back to the bypass, and length 1, just before frame 7; integration 4 is read after it
    if (cycle > frame_line_cycle(0, 7) - 300)
      fail("bench: gain table took too long");
    set.integ = 16'd0;
    set.unity = 8'hBF;
    commit_prepare(set);
    while (cycle < frame_line_cycle(0, 7) - 400) begin
      gain_write_at_readout(6, hits);
      gain_write_at_readout(2, hits);
      repeat (8)
        @(negedge hclk);
    end
    wait_core_cycle(frame_line_cycle(0, 7) - 100);
    commit_fire();
    commit_wait(applied);
    if (applied != 5)
      fail($sformatf("set committed 100 cycles before frame 7 applied at integration %0d", applied));
    while (last_seq[0][6] < 4) begin
      gain_write_at_readout(6, hits);
      gain_write_at_readout(2, hits);
      repeat (8)
        @(negedge hclk);
    end
    $display("note: %0d gain writes aimed at a running readout", hits);
    if (hits == 0)
      fail("no gain write met a running readout");
    wait_for_spectra(0, 5, 4 * FRAME_CYCLES);
  endtask

  int retune_offsets [12] = '{-3000, 22, 25, 20, 24, 21, 26, 23, 19, 27, 22, 24};

  task automatic run_retune();
    settings_t sets [6];
    longint target;
    longint offset_low [$];
    longint offset_high [$];
    int boundary;
    int applied;
    int low;
    int high;
    int step;

    load_case("tones");
    sets[0] = '{chan: 32'hFEDC_BA98, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};
    sets[1] = '{chan: 32'h0123_4567, shift: 32'h2222_2222, integ: 16'h0, unity: 8'hFF};
    sets[2] = '{chan: 32'h7654_3210, shift: 32'h6666_6666, integ: 16'h0, unity: 8'hFF};
    sets[3] = '{chan: 32'h89AB_CDEF, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};
    sets[4] = '{chan: 32'h3210_7654, shift: 32'h2626_2626, integ: 16'h0, unity: 8'hFF};
    sets[5] = RESET_SETTINGS;
    power_up();

    // two commits in one frame: only the later one applies
    wait_core_cycle(frame_line_cycle(0, 0) + 2000);
    commit_issue(sets[5]);
    repeat (20)
      @(negedge hclk);
    commit_issue(sets[0]);
    commit_wait(applied);
    if (commit_low != commit_high)
      fail("bench: the double commit is too close to a boundary");

    // one commit per boundary at offsets around the emission of its first sample
    boundary = applied + 1;
    step = 0;
    while (boundary < frames_available && step < $size(retune_offsets)) begin
      target = frame_line_cycle(0, boundary) + retune_offsets[step];
      if (target < cycle + 600) begin
        boundary++;
        continue;
      end
      commit_prepare(sets[(step + 1) % 6]);
      wait_core_cycle(target - 2);
      commit_fire();
      low = commit_low;
      high = commit_high;
      commit_wait(applied);
      if (low != high) begin
        if (applied == low)
          offset_low.push_back(commit_issued - frame_line_cycle(0, low));
        else
          offset_high.push_back(commit_issued - frame_line_cycle(0, low));
      end
      $display("note: commit at offset %0d from frame %0d applied at integration %0d",
               commit_issued - frame_line_cycle(0, boundary), boundary, applied);
      boundary = applied + 1;
      step++;
    end
    if (offset_low.size() == 0 || offset_high.size() == 0)
      fail("the commits did not straddle the integration boundary");
    foreach (offset_low[i])
      foreach (offset_high[j])
        if (offset_low[i] > offset_high[j] + 6)
          fail($sformatf("a commit at offset %0d took the boundary, one at %0d missed it", offset_low[i], offset_high[j]));
    wait_for_spectra(0, frames_available - 1, longint'(frames_available + 3) * FRAME_CYCLES);
  endtask

  // Engine 2 on the strongest tone for seven frames, with gain 65535 on its bin, saturates the gained value.
  // The run's plusargs slow the core clock below hclk, so that each GAIN request of a back-to-back pair
  // is launched while the core still holds the acknowledge of the one before.
  localparam int TONE_BIN = 356;

  task automatic run_saturation();
    settings_t set;
    int applied;
    int slot;
    logic [31:0] value [2];
    bit refused [2];

    load_case("tones");
    power_up();
    wait_status_clear();
    set = RESET_SETTINGS;
    set.chan[11:8] = 4'd3;
    set.shift[11:8] = 4'd2;
    set.integ = 16'd6;
    set.unity = 8'hFB;
    commit_settings(set, applied);

    // table written in back-to-back pairs, both halves of the tone's word at the largest gain
    for (int w = 0; w < BEATS; w += 2) begin
      for (int k = 0; k < 2; k++)
        value[k] = (w + k == TONE_BIN / 2) ? 32'hFFFF_FFFF : random_gain_word();
      gain_write_pair(2, w, value[0], w + 1, value[1], refused[0], refused[1]);
      for (int k = 0; k < 2; k++)
        if (refused[k])
          gain_write_retry(2, w + k, value[k]);
    end
    $display("note: gain table of engine 2 written by cycle %0d", cycle - epoch_edge[0]);

    wait_for_spectra(0, applied, longint'(integration_start(0, applied) + 9) * FRAME_CYCLES);
    slot = accumulate(2, set, integration_start(0, applied));
    if (gained(expected_bins[TONE_BIN], 16'hFFFF, 1'b0) != 32'hFFFF_FFFF)
      fail($sformatf("bench: bin %0d of integration %0d holds %0d, too little to saturate its gain", TONE_BIN, applied,
                     expected_bins[TONE_BIN]));
  endtask

  task automatic run_clipped();
    settings_t set;
    logic [31:0] data;

    load_case("clipped");
    power_up();
    wait_status_clear();

    // committed set reaches integration 0 or 1 through the resend after a core reset
    set = '{chan: 32'h0FC3_BB44, shift: 32'h4848_4848, integ: 16'h0, unity: 8'hFF};
    reg_write(REG_CHAN, set.chan);
    reg_write(REG_SHIFT, set.shift);
    reg_write(REG_COMMIT, 32'h1);
    core_reset(40);
    wait_core_cycle(epoch_edge[1] + FRAME_CYCLES + EMIT_MAX + 200);
    reg_read(REG_APPLIED, data);
    wait_for_spectra(1, frames_available - 1, longint'(frames_available + 3) * FRAME_CYCLES);
    check_start_applied(1, data);
  endtask

  // APPLIED ACROSS RESETS
  // The core-in-reset flag and hresetn mark the set as pending until the fabric's resend is applied.
  // rst_n leaves the fabric's [7:0] as it was, and hresetn clears it.
  localparam settings_t APPLIED_TEST_SET = '{chan: 32'h0F1E_2D3C, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};

  task automatic applied_resets_sequence();
    logic [31:0] data;
    longint released;
    bit flag_seen;
    int pending_in_reset;
    int applied;
    int start_applied;

    // both resets from power-up
    reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED right after both resets");
    wait_status_clear();
    applied_poll(32'h0000_0100, 0, 1, "reset set after both resets", applied);

    // a set committed after the boundary of integration 1
    wait_core_cycle(frame_line_cycle(epoch, 1) + EMIT_MAX + 600);
    commit_issue(APPLIED_TEST_SET);
    if (commit_low != 2 || commit_high != 2)
      fail($sformatf("bench: commit allows integrations %0d to %0d, not 2 alone", commit_low, commit_high));
    applied_poll({23'h0, 1'b1, 8'(applied)}, 2, 2, "set committed after integration 1", applied);
    if (applied >= 0)
      add_change(epoch, applied, commit_pending_set);
    unresolved_from[epoch] = NONE;
    commit_waiting = 1'b0;
    reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0002, "APPLIED after the set applied at integration 2");

    // rst_n alone in mid-traffic, APPLIED read back to back from its fall. Reads give 0x002 until
    // the fabric sees the core-in-reset flag and 0x102 from then on. The core registers stay in
    // reset until the fourth edge after the release, and a read returns after its data phase.
    wait_core_cycle(frame_line_cycle(epoch, 2) + 4000);
    flag_seen = 1'b0;
    pending_in_reset = 0;
    fork
      core_reset(32);
      for (int r = 0; r < 8; r++) begin
        reg_read(REG_APPLIED, data);
        if (data == 32'h0000_0102) begin
          flag_seen = 1'b1;
          if (!rst_n || cycle < epoch_edge[epoch] + 4)
            pending_in_reset++;
        end else if (flag_seen || data != 32'h0000_0002) begin
          fail($sformatf("APPLIED reads 0x%08h %0d cycles after rst_n fell, expected %s", data, cycle - core_reset_at,
                         flag_seen ? "0x00000102" : "0x00000002 or 0x00000102"));
        end
      end
    join
    if (pending_in_reset == 0)
      fail("APPLIED never read 0x00000102 while the core was in reset");
    else
      $display("note: APPLIED read 0x00000102 %0d times while the core was in reset", pending_in_reset);
    wait_status_clear();
    applied_poll(32'h0000_0102, 0, 1, "set resent after rst_n alone", start_applied);

    // hresetn alone in mid-traffic, APPLIED read in the first cycle after it
    wait_core_cycle(frame_line_cycle(epoch, 1) + 3000);
    assert_fabric_reset();
    repeat (3)
      @(negedge hclk);
    release_fabric_reset();
    released = cycle;
    reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED in the first cycle after hresetn alone");
    resolve_resend(released);

    wait_for_spectra(epoch, 1, 4 * FRAME_CYCLES);
    if (start_applied >= 0)
      check_start_applied(epoch, 32'(start_applied));
  endtask

  task automatic run_applied_resets();
    load_case("tones");
    power_up();
    applied_resets_sequence();
    wait_for_spectra(epoch, 3, 4 * FRAME_CYCLES);
  endtask

  // HRESETN UNDER A SETTINGS REQUEST
  // Each round commits a set just after a boundary and samples hresetn low at the (k+1)-th hclk edge
  // after the request rose. The cut set must never apply, and the reset set must apply at the next
  // boundary. The design's own assertion reports a change of the set under the request.
  localparam int CUT_ROUNDS = 4;

  // The COMMIT is performed at the edge that ends its data phase, the last edge before ahb_transfer
  // returns. The committed copy must be stable for a full cycle before the request rises, so the
  // request rises at the next edge.
  localparam int COMMIT_REQUEST_EDGES = 1;

  logic [31:0] cut_channels [CUT_ROUNDS] = '{32'h0123_4567, 32'hFEDC_BA98, 32'h89AB_CDEF, 32'h3210_7654};

  task automatic commit_fabric_reset_sweep();
    settings_t set;
    logic [31:0] unused;
    bit error;
    longint issued;
    longint done;
    longint released;
    int boundary;

    for (int k = 0; k < CUT_ROUNDS; k++) begin
      boundary = first_integration_after(epoch, cycle, EMIT_MAX);
      wait_core_cycle(frame_line_cycle(epoch, integration_start(epoch, boundary)) + EMIT_MAX + 100);
      set = RESET_SETTINGS;
      set.chan = cut_channels[k];
      commit_prepare(set);

      // COMMIT, then hresetn timed from the rise of the request
      ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'd2, unused, error, issued, done);
      if (error)
        fail("COMMIT got ERROR with the core running");
      repeat (COMMIT_REQUEST_EDGES)
        @(negedge hclk);

      repeat (k)
        @(negedge hclk);
      drive_fabric_reset();
      repeat (3)
        @(negedge hclk);
      release_fabric_reset();
      released = cycle;

      reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED in the first cycle after hresetn under a request");
      resolve_resend(released);
      $display("note: round %0d: hresetn sampled low %0d cycles after the request was due to rise", k, k + 1);
    end
  endtask

  task automatic run_commit_fabric_reset();
    int applied;
    load_case("tones");
    power_up();
    wait_status_clear();
    applied_poll(32'h0000_0100, 0, 1, "reset set after both resets", applied);
    commit_fabric_reset_sweep();
    wait_for_spectra(epoch, change_first[epoch][change_count[epoch] - 1] + 1, 4 * FRAME_CYCLES);
  endtask

  // HRESETN PULSES AT AN INTEGRATION BOUNDARY
  // Each round commits PULSE_SET well inside integration m and then gives four hresetn pulses of minimum
  // length, one hclk cycle apart, the last released at an offset from the first ADC line of integration
  // m+1. The reset set that the fabric sends after it either replaces PULSE_SET for m+1 or waits for m+2.
  // The spectra of m+1 decide which, and APPLIED must keep [8] set until the reset set has applied and
  // then name the integration that the spectra gave. While [8] is set, [7:0] reads 0 from the pulses
  // and m+1 from PULSE_SET's applied event.
  localparam settings_t PULSE_SET = '{chan: 32'h0F1E_2D32, shift: 32'h4444_4444, integ: 16'h0, unity: 8'hFF};
  localparam int PULSE_ROUNDS = 5;
  localparam int PULSE_COMMIT_OFFSET = 3000;   // COMMIT from the first line of integration m
  localparam int PULSE_TRAIN = 90;             // four pulses and their gaps, 19 hclk cycles, in core cycles

  // Earliest last release from the first line of integration m+1, in core cycles; the release itself
  // waits for the next hclk edge. In RTL runs the reset set took m+1 when released up to 29 cycles after
  // that line and missed it from 30 on, the store of the set then falling just inside the 31-cycle lead.
  int pulse_release_offsets [PULSE_ROUNDS] = '{20, 25, 28, 31, 35};

  int          pulse_first [PULSE_ROUNDS];        // integration m of each round
  longint      pulse_release [PULSE_ROUNDS];      // last release from the first line of m+1
  logic [31:0] pulse_cleared [PULSE_ROUNDS];      // first read of APPLIED with [8] clear
  longint      pulse_cleared_at [PULSE_ROUNDS];
  bit          pulse_event_seen [PULSE_ROUNDS];   // a read of 0x100 | m+1
  int          pulse_rounds_done = 0;

  // Polls APPLIED from the last release until [8] clears.
  task automatic pulse_poll(input int round, input int next);
    logic [31:0] data;
    longint deadline;
    pulse_cleared[round] = 32'hFFFF_FFFF;
    pulse_event_seen[round] = 1'b0;
    deadline = cycle + 3 * FRAME_CYCLES;
    forever begin
      reg_read(REG_APPLIED, data);
      if (data[31:9] != 23'h0) begin
        fail($sformatf("round %0d: APPLIED reads 0x%08h, with bits above [8] set", round, data));
        return;
      end
      if (!data[8]) begin
        pulse_cleared[round] = data;
        pulse_cleared_at[round] = cycle;
        return;
      end
      if (data[7:0] == 8'(next))
        pulse_event_seen[round] = 1'b1;
      else if (data[7:0] != 8'h00 || pulse_event_seen[round]) begin
        fail($sformatf("round %0d: APPLIED reads 0x%08h while the reset set waits, expected 0x00000100 and then 0x%08h", round,
                       data, 32'h100 | next));
        return;
      end
      if (cycle > deadline) begin
        fail($sformatf("round %0d: APPLIED still reads 0x%08h %0d cycles after the last hresetn", round, data, 3 * FRAME_CYCLES));
        return;
      end
      repeat (16)
        @(negedge hclk);
    end
  endtask

  task automatic fabric_pulse_rounds();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    longint issued;
    longint done;
    int applied;
    int m;
    int choice;
    int expected;
    int took;
    int missed;
    string ran;

    // a fresh epoch, so that every round falls within the case's frames
    reg_read(REG_APPLIED, data);
    if (data[8])
      fail($sformatf("APPLIED reads 0x%08h before the pulse rounds, with a set waiting", data));
    core_reset(32);
    wait_status_clear();
    applied_poll(data | 32'h100, 0, 1, "reset set resent after rst_n", applied);
    m = applied;

    for (int r = 0; r < PULSE_ROUNDS; r++) begin
      while (frame_line_cycle(epoch, m) + PULSE_COMMIT_OFFSET < cycle + 200)
        m++;
      if (m + 1 >= frames_available) begin
        fail($sformatf("bench: pulse round %0d would open integration %0d, past the case's frames", r, m + 1));
        break;
      end
      pulse_first[r] = m;

      // COMMIT well inside integration m
      wait_core_cycle(frame_line_cycle(epoch, m) + PULSE_COMMIT_OFFSET);
      commit_prepare(PULSE_SET);
      ahb_transfer(1'b1, REG_COMMIT, 32'h1, 3'd2, unused, error, issued, done);
      if (error)
        fail("COMMIT got ERROR with the core running");
      committed = shadow;
      alternative_set[epoch][m + 1] = PULSE_SET;
      alternative_choice[epoch][m + 1] = -1;
      alternative_open[epoch][m + 1] = 1'b1;
      reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h100 | applied, "APPLIED after the COMMIT before the pulses");

      // four pulses, the last release at the round's offset
      wait_core_cycle(frame_line_cycle(epoch, m + 1) + pulse_release_offsets[r] - PULSE_TRAIN);
      for (int p = 0; p < 4; p++) begin
        assert_fabric_reset();
        repeat (3)
          @(negedge hclk);
        release_fabric_reset();
      end
      pulse_release[r] = cycle - frame_line_cycle(epoch, m + 1);
      reg_expect(REG_APPLIED, 32'hFFFF_FFFF, 32'h0000_0100, "APPLIED in the first cycle after the last hresetn pulse");

      pulse_poll(r, m + 1);
      pulse_rounds_done = r + 1;
      if (pulse_cleared[r][8])
        break;
      applied = int'(pulse_cleared[r][7:0]);
      $display("note: pulse round %0d: last hresetn released at %0d from integration %0d, APPLIED 0x%08h", r,
               pulse_release[r], m + 1, pulse_cleared[r]);
      m = (applied > m) ? applied : m + 1;
    end

    // judged once the spectra have decided each round's integration m+1
    if (pulse_rounds_done == 0)
      return;
    wait_for_spectra(epoch, pulse_first[pulse_rounds_done - 1] + 2, 4 * FRAME_CYCLES);
    for (int r = 0; r < pulse_rounds_done; r++) begin
      m = pulse_first[r];
      choice = alternative_choice[epoch][m + 1];
      if (choice < 0) begin
        fail($sformatf("round %0d: no spectrum decided which set integration %0d ran", r, m + 1));
        continue;
      end
      expected = m + 1 + choice;
      if (pulse_cleared[r][8])
        continue;
      ran = choice ? "the set committed before the pulses" : "the reset set";
      if (int'(pulse_cleared[r][7:0]) != expected)
        fail($sformatf("round %0d: APPLIED read 0x%08h, [8] clear, but integration %0d ran %s and the reset set sent after the last hresetn applied at integration %0d",
                       r, pulse_cleared[r], m + 1, ran, expected));
      else if (pulse_cleared_at[r] < frame_line_cycle(epoch, expected) + EMIT_MIN)
        fail($sformatf("round %0d: APPLIED read 0x%08h before integration %0d could start", r, pulse_cleared[r], expected));
      if (choice == 1 && !pulse_event_seen[r])
        fail($sformatf("round %0d: APPLIED never read 0x%08h while the reset set waited behind the committed set", r,
                       32'h100 | (m + 1)));
      if (choice == 0 && pulse_event_seen[r])
        fail($sformatf("round %0d: APPLIED read 0x%08h, but integration %0d ran the reset set", r, 32'h100 | (m + 1), m + 1));
      $display("note: pulse round %0d: released at %0d, integration %0d ran %s", r, pulse_release[r], m + 1, ran);
    end

    // the rounds must straddle the lead, in order of the release
    for (int r = 0; r < pulse_rounds_done; r++)
      for (int q = 0; q < pulse_rounds_done; q++)
        if (alternative_choice[epoch][pulse_first[r] + 1] == 0 && alternative_choice[epoch][pulse_first[q] + 1] == 1 &&
            pulse_release[r] > pulse_release[q] + 4)
          fail($sformatf("a release at %0d let the reset set take its boundary, one at %0d did not", pulse_release[r],
                         pulse_release[q]));
    took = 0;
    missed = 0;
    for (int r = 0; r < pulse_rounds_done; r++) begin
      if (alternative_choice[epoch][pulse_first[r] + 1] == 0)
        took++;
      if (alternative_choice[epoch][pulse_first[r] + 1] == 1)
        missed++;
    end
    if (took == 0 || missed == 0)
      fail($sformatf("the pulse rounds did not straddle the boundary: %0d took it, %0d missed it", took, missed));
  endtask

  task automatic run_fabric_reset_pulses();
    int applied;
    load_case("tones");
    power_up();
    wait_status_clear();
    applied_poll(32'h0000_0100, 0, 1, "reset set after both resets", applied);
    fabric_pulse_rounds();
  endtask

  // The three above in one run: the sweep after the hresetn of the first, the pulse rounds in an epoch of
  // their own.
  task automatic run_settings_resets();
    load_case("tones");
    power_up();
    applied_resets_sequence();
    commit_fabric_reset_sweep();
    wait_for_spectra(epoch, change_first[epoch][change_count[epoch] - 1] + 1, 4 * FRAME_CYCLES);
    fabric_pulse_rounds();
  endtask

  initial begin : main
    for (int e = 0; e < ENGINES; e++)
      for (int w = 0; w < BEATS; w++) begin
        gain_known[e][w] = 1'b0;
        gain_now[e][w] = 32'h0;
      end
    #1;
    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "overrun": run_overrun();
      "gains": run_gains();
      "retune": run_retune();
      "core_reset_gain": run_core_reset_gain();
      "resets_alone": run_resets_alone();
      "resets_both": run_resets_both();
      "registers": run_registers();
      "clipped": run_clipped();
      "saturation": run_saturation();
      "applied_resets": run_applied_resets();
      "commit_fabric_reset": run_commit_fabric_reset();
      "settings_resets": run_settings_resets();
      "fabric_reset_pulses": run_fabric_reset_pulses();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(real'(450_000) * period_ns);
    fail("watchdog");
    $finish;
  end

endmodule
