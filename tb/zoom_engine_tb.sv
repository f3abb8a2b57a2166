`timescale 1ns/1ps

module zoom_engine_tb;

  import bagworm_pkg::*;

  // SIZES
  localparam int N = FFT_LENGTH;
  localparam int BINS = N / 2;
  localparam int FRAME_CYCLES = 8 * N;
  localparam int MAX_CASE_FRAMES = 8;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_INTEGRATIONS = 128;
  localparam int MAX_PACKETS = 64;
  localparam int MAX_ACCESSES = 8192;
  localparam int FIFO_DEPTH = 8;
  localparam int READY_FREE = 6;       // free FIFO entries that the collector needs to keep ready high
  localparam int ROUND_TRIP = 5;       // beats that can still arrive after the ready register falls
  localparam int DONE_LIMIT = 8;       // cycles from a configuration request to its answer
  localparam int PENDING_LATENCY = (N == 1024) ? 5761 : 2677; // cycles from the edge that takes a frame's last sample to rdo_pending

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic        smp_integ = 1'b0;
  logic [15:0] smp_data = 16'h0;
  logic        cfg_unity = 1'b0;
  wire         rdo_pending;
  logic        rdo_ready = 1'b0;
  wire         rdo_valid;
  wire         rdo_last;
  wire  [63:0] rdo_data;
  wire  [7:0]  rdo_seq;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = 8'h0;
  logic [31:0] cfg_wdata = 32'h0;
  wire         cfg_done;
  wire         cfg_refused;
  wire  [31:0] cfg_rdata;
  wire         sts_overrun;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  zoom_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_frame   (smp_frame),
    .smp_integ   (smp_integ),
    .smp_data    (smp_data),
    .cfg_unity   (cfg_unity),
    .rdo_pending (rdo_pending),
    .rdo_ready   (rdo_ready),
    .rdo_valid   (rdo_valid),
    .rdo_last    (rdo_last),
    .rdo_data    (rdo_data),
    .rdo_seq     (rdo_seq),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_refused (cfg_refused),
    .cfg_rdata   (cfg_rdata),
    .sts_overrun (sts_overrun),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN STATE
  string       test_name = "basic";
  int          seed = 1;
  real         period_ns = 0.8889;
  int          errors = 0;
  longint      cycle = 0;
  int unsigned bench_random = 32'h2545_F491;
  int unsigned stream_random = 32'h9E37_79B9;
  bit          access_open = 1'b0;      // a configuration access waits for its answer
  bit          checks_on = 1'b0;        // outputs are judged once the first reset has acted

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(bench_random) % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (at %0.1f ns, cycle %0d)", test_name, message, $realtime, cycle);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    stream_random = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (bench_random == 0)
      bench_random = 1;
    if (stream_random == 0)
      stream_random = 1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE DATA
  logic [15:0] sample_memory [MAX_CASE_FRAMES * N];
  logic [31:0] power_memory [MAX_CASE_FRAMES * BINS];
  int          case_frames = 0;

  task automatic load_case(input string name);
    string path;
    string line;
    int    handle;
    int    value;
    int    length;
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
      if ($sscanf(line, "Frames: F = %d", value) == 1)
        case_frames = value;
    end
    $fclose(handle);
    if (length != N || case_frames == 0 || case_frames > MAX_CASE_FRAMES) begin
      fail($sformatf("case %s: N %0d and %0d frames do not fit the bench", name, length, case_frames));
      $finish;
    end
    $readmemh({"tests/cases/", name, "/samples.hex"}, sample_memory, 0, case_frames * N - 1);
    $readmemh({"tests/cases/", name, "/power.hex"}, power_memory, 0, case_frames * BINS - 1);
    $display("case %s: %0d frames", name, case_frames);
  endtask

  // INTEGRATION PLAN
  // Engine frame f carries case frame f mod F (or a fixed one), which the transform treats on its own.
  int plan_length [MAX_INTEGRATIONS];
  bit plan_unity [MAX_INTEGRATIONS];
  int plan_count = 0;
  int plan_first_frame [MAX_INTEGRATIONS];
  int frame_integration [MAX_FRAMES];
  bit frame_first [MAX_FRAMES];
  int fixed_source = -1;

  function automatic void plan_add(int length, bit unity);
    plan_length[plan_count] = length;
    plan_unity[plan_count] = unity;
    plan_count++;
  endfunction

  function automatic void plan_build();
    int f;
    f = 0;
    for (int i = 0; i < plan_count; i++) begin
      plan_first_frame[i] = f;
      for (int k = 0; k < plan_length[i]; k++) begin
        frame_integration[f] = i;
        frame_first[f] = (k == 0);
        f++;
      end
    end
    // frames past the plan keep integration length 1, so that the last planned one completes
    for (int g = f; g < MAX_FRAMES; g++) begin
      frame_integration[g] = plan_count + g - f;
      frame_first[g] = 1'b1;
    end
  endfunction

  function automatic int frame_source(int frame);
    return (fixed_source >= 0) ? fixed_source : frame % case_frames;
  endfunction

  // SAMPLE STREAM
  // Driven like the station register: one sample in 8 cycles, junk data between samples.
  bit     stream_on = 1'b0;
  int     stream_phase = 0;
  longint stream_sample = 0;
  longint frame_end_cycle = -1;     // edge at which the engine's input register takes a frame's last sample

  always @(posedge clk) begin
    int frame;
    int index;
    bit first;
    if (stream_on && stream_phase == 0) begin
      frame = int'(stream_sample / N);
      index = int'(stream_sample % N);
      first = (index == 0) && frame < MAX_FRAMES && frame_first[frame];
      smp_valid <= 1'b1;
      smp_data <= sample_memory[frame_source(frame) * N + index];
      smp_frame <= (index == 0);
      smp_integ <= first;
      cfg_unity <= first ? plan_unity[frame_integration[frame] % MAX_INTEGRATIONS] : 1'(next_random(stream_random));
      if (index == N - 1)
        frame_end_cycle = cycle + 1;
      stream_sample++;
    end else begin
      smp_valid <= 1'b0;
      smp_frame <= 1'b0;
      smp_integ <= 1'b0;
      smp_data <= 16'(next_random(stream_random));
      cfg_unity <= 1'(next_random(stream_random));
    end
    if (stream_on)
      stream_phase = (stream_phase + 1) % 8;
    else
      stream_phase = 0;
  end

  // COLLECTOR MODEL
  // A station register each way between the collector and the engine, an 8-entry FIFO, and the
  // readout rules of the interface.
  localparam int READY_SERVE = 0;   // raise on pending, lower after the last beat
  localparam int READY_PULSES = 1;  // single-cycle pulses, regardless of pending
  localparam int READY_STALE = 2;   // high across spectra, with one low cycle now and then

  int     ready_mode = READY_SERVE;
  int     drain_percent = 100;
  logic   ready_register = 1'b0;
  logic   station_valid = 1'b0;
  logic   station_last = 1'b0;
  logic   station_pending = 1'b0;
  int     fifo_count = 0;
  bit     serving = 1'b0;
  longint hold_from = -1;
  longint hold_to = -1;
  logic   ready_history [64];
  longint ready_fell_at = -1000;
  int     beats_after_fall = 0;
  longint stale_since = -1;
  longint stale_drop_at = -1;
  int     stale_drops = 0;
  longint last_ready_rise = -1;
  longint ready_rises [$];

  always @(posedge clk) begin
    bit next_ready;
    rdo_ready <= ready_register;
    station_valid <= rdo_valid;
    station_last <= rdo_last;
    station_pending <= rdo_pending;

    if (station_valid && checks_on) begin
      if (fifo_count == FIFO_DEPTH)
        fail("beat arrived with the collector FIFO full");
      else
        fifo_count++;
      if (!ready_register && cycle > ready_fell_at) begin
        beats_after_fall++;
        if (beats_after_fall > ROUND_TRIP)
          fail($sformatf("%0d beats arrived after the ready register fell", beats_after_fall));
      end
    end
    if (fifo_count > 0 && int'(next_random(stream_random) % 100) < drain_percent)
      fifo_count--;

    next_ready = 1'b0;
    case (ready_mode)
      READY_SERVE: begin
        if (serving && station_valid && station_last)
          serving = 1'b0;
        else if (!serving && station_pending && !ready_register)
          serving = 1'b1;
        next_ready = serving && (FIFO_DEPTH - fifo_count >= READY_FREE);
      end
      READY_PULSES:
        next_ready = (FIFO_DEPTH - fifo_count >= READY_FREE) && (next_random(stream_random) % 4 == 0);
      READY_STALE: begin
        next_ready = 1'b1;
        if (station_pending && stale_since < 0)
          stale_since = cycle;
        if (!station_pending)
          stale_since = -1;
        if (stale_since >= 0 && cycle == stale_since + 1500) begin
          next_ready = 1'b0;
          stale_drop_at = cycle;
          stale_drops++;
        end
      end
      default: ;
    endcase
    if (cycle + 1 >= hold_from && cycle + 1 < hold_to)
      next_ready = 1'b0;
    if (!rst_n)
      next_ready = 1'b0;

    if (ready_register && !next_ready) begin
      ready_fell_at = cycle;
      beats_after_fall = 0;
    end
    if (!ready_register && next_ready)
      ready_rises.push_back(cycle + 1);
    ready_register <= next_ready;
    ready_history[(cycle + 1) % 64] = next_ready;
  end

  // PORT MONITOR
  logic [63:0] packet_data [MAX_PACKETS][BEATS];
  int          packet_seq [MAX_PACKETS];
  int          packet_epoch [MAX_PACKETS];
  longint      packet_first [MAX_PACKETS];
  longint      packet_last [MAX_PACKETS];
  int          packets = 0;
  int          beat = 0;
  int          overrun_pulses = 0;
  int          epoch = 0;

  always @(posedge clk) begin
    if (sts_overrun && checks_on)
      overrun_pulses++;
    if (!rst_n || !checks_on) begin
      if (beat != 0)
        $display("note: packet cut by the reset after %0d beats", beat);
      beat = 0;
    end else if (rdo_valid) begin
      if (packets == MAX_PACKETS) begin
        fail("too many packets for the bench");
        $finish;
      end
      if (beat == 0) begin
        packet_seq[packets] = int'(rdo_seq);
        packet_epoch[packets] = epoch;
        packet_first[packets] = cycle;
        if (ready_mode == READY_STALE && packets > 0 && stale_drop_at < packet_last[packets - 1])
          fail("a spectrum started on a ready that stayed high since the previous spectrum");
      end else if (int'(rdo_seq) != packet_seq[packets]) begin
        fail($sformatf("rdo_seq changed inside a spectrum at beat %0d", beat));
      end
      if (rdo_pending && beat > 1)
        fail($sformatf("rdo_pending high at beat %0d of a spectrum", beat));
      packet_data[packets][beat] = rdo_data;
      if (rdo_last != (beat == BEATS - 1))
        fail($sformatf("rdo_last is %0d at beat %0d", rdo_last, beat));
      beat++;
      if (rdo_last || beat == BEATS) begin
        packet_last[packets] = cycle;
        packets++;
        beat = 0;
      end
    end
    if (cfg_done === 1'b1 && !access_open && checks_on)
      fail("cfg_done without a request");
  end

  // RESET VALUES AND PENDING LATENCY
  // The engine registers rst_n first, so its outputs hold their reset values from the second edge
  // of a reset on. A bank passes to the readout only when its integration completes, so every rise
  // of rdo_pending follows the last sample of a frame by the engine's fixed latency.
  int     reset_edges = 0;
  logic   pending_before = 1'b0;
  longint pending_rises = 0;

  always @(posedge clk) begin
    if (reset_edges >= 2 && {rdo_pending, rdo_valid, rdo_last, cfg_done, sts_overrun} !== 5'b0)
      fail($sformatf("outputs not at their reset values in a reset: rdo_pending %b rdo_valid %b rdo_last %b cfg_done %b sts_overrun %b",
                     rdo_pending, rdo_valid, rdo_last, cfg_done, sts_overrun));
    if (rst_n && checks_on && rdo_pending === 1'b1 && pending_before === 1'b0) begin
      pending_rises++;
      if (cycle - frame_end_cycle != PENDING_LATENCY)
        fail($sformatf("rdo_pending rose %0d cycles after the last sample of a frame, not %0d",
                       cycle - frame_end_cycle, PENDING_LATENCY));
    end
    pending_before = rdo_pending;
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Every beat at the collector follows a cycle with ready high by one fixed latency. The candidates
  // for that latency shrink with each beat and must not run out.
  int latency_candidates = 16'hFFFE;

  always @(posedge clk) begin
    if (rst_n && checks_on && station_valid && latency_candidates != 0) begin
      for (int k = 1; k < 16; k++)
        if (ready_history[((cycle - k) % 64 + 64) % 64] !== 1'b1)
          latency_candidates &= ~(1 << k);
      if (latency_candidates == 0)
        fail("beats do not follow the ready register by a fixed latency");
    end
  end

  // CONFIGURATION ACCESSES
  // Inputs are driven at falling edges; port_cycle is the rising edge at which the engine takes them.
  int          accesses = 0;
  longint      access_cycle [MAX_ACCESSES];
  bit          access_write [MAX_ACCESSES];
  logic [7:0]  access_word [MAX_ACCESSES];
  logic [31:0] access_data [MAX_ACCESSES];
  bit          access_refused [MAX_ACCESSES];
  logic [31:0] gain_now [BEATS];
  bit          gain_known [BEATS];

  task automatic cfg_access(input bit write, input int word, input logic [31:0] data, output bit refused, output logic [31:0] read_data);
    longint port_cycle;
    int waited;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 8'(word);
    cfg_wdata = write ? data : next_random(bench_random);
    port_cycle = cycle;
    access_open = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'(next_random(bench_random));
    cfg_addr = 8'(next_random(bench_random));
    cfg_wdata = next_random(bench_random);
    waited = 0;
    while (cfg_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 3 * DONE_LIMIT) begin
        fail($sformatf("no cfg_done for the access to word %0d", word));
        break;
      end
    end
    if (cycle - 1 - port_cycle > DONE_LIMIT)
      fail($sformatf("cfg_done %0d cycles after the request", cycle - 1 - port_cycle));
    refused = cfg_refused;
    read_data = cfg_rdata;
    @(negedge clk);
    if (cfg_done === 1'b1)
      fail("cfg_done longer than one cycle");
    access_open = 1'b0;
    if (accesses == MAX_ACCESSES) begin
      fail("too many accesses for the bench");
      $finish;
    end
    access_cycle[accesses] = port_cycle;
    access_write[accesses] = write;
    access_word[accesses] = 8'(word);
    access_data[accesses] = write ? data : read_data;
    access_refused[accesses] = refused;
    accesses++;
    if (!refused && write) begin
      gain_now[word] = data;
      gain_known[word] = 1'b1;
    end
    if (!refused && !write && gain_known[word] && read_data != gain_now[word])
      fail($sformatf("gain word %0d reads 0x%08h, written 0x%08h", word, read_data, gain_now[word]));
  endtask

  task automatic gain_write_retry(input int word, input logic [31:0] value);
    bit refused;
    logic [31:0] unused;
    for (int tries = 0; tries < 1000; tries++) begin
      cfg_access(1'b1, word, value, refused, unused);
      if (!refused)
        return;
      repeat (random_range(1, 40))
        @(negedge clk);
    end
    fail($sformatf("write to gain word %0d refused 1000 times", word));
  endtask

  function automatic logic [31:0] random_gain_word();
    logic [15:0] low;
    logic [15:0] high;
    int pick;
    pick = int'(next_random(bench_random) % 16);
    low = 16'(next_random(bench_random));
    high = 16'(next_random(bench_random));
    if (pick == 0)
      low = 16'hFFFF;
    if (pick == 1)
      high = 16'h0000;
    if (pick == 2)
      low = 16'h8000;
    return {high, low};
  endfunction

  task automatic write_gain_table();
    for (int w = 0; w < BEATS; w++)
      gain_write_retry(w, random_gain_word());
  endtask

  // EXPECTED SPECTRA
  logic [31:0] expected_bins [BINS];
  logic [31:0] version_table [BEATS];
  bit          version_known [BEATS];

  function automatic logic [31:0] gained(logic [31:0] value, logic [15:0] gain, bit unity);
    longint unsigned product;
    if (unity)
      return value;
    product = (longint'(value) * longint'(gain) + 64'd16384) >> 15;
    return (product > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : product[31:0];
  endfunction

  function automatic void accumulate(int integration);
    longint unsigned sum;
    for (int m = 0; m < BINS; m++) begin
      sum = 0;
      for (int k = 0; k < plan_length[integration]; k++)
        sum += longint'(power_memory[frame_source(plan_first_frame[integration] + k) * BINS + m]);
      expected_bins[m] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : sum[31:0];
    end
  endfunction

  // The table of a spectrum holds every write performed before its first beat.
  function automatic void build_version(longint first_beat);
    for (int w = 0; w < BEATS; w++)
      version_known[w] = 1'b0;
    for (int a = 0; a < accesses; a++)
      if (access_write[a] && !access_refused[a] && access_cycle[a] < first_beat) begin
        version_table[access_word[a]] = access_data[a];
        version_known[access_word[a]] = 1'b1;
      end
  endfunction

  int checked_spectra = 0;
  int last_checked_seq [4] = '{-1, -1, -1, -1};
  int gaps = 0;
  int packets_checked = 0;

  task automatic check_packet(input int p);
    int integration;
    int ep;
    logic [63:0] want;
    ep = packet_epoch[p];
    integration = packet_seq[p];
    if (integration <= last_checked_seq[ep]) begin
      fail($sformatf("integration %0d after %0d", integration, last_checked_seq[ep]));
      return;
    end
    gaps += integration - last_checked_seq[ep] - 1;
    last_checked_seq[ep] = integration;
    if (integration >= plan_count) begin
      fail($sformatf("integration %0d is past the plan", integration));
      return;
    end
    accumulate(integration);
    build_version(packet_first[p]);
    for (int b = 0; b < BEATS; b++) begin
      if (!plan_unity[integration] && !version_known[b]) begin
        fail($sformatf("integration %0d uses gain word %0d before it was written", integration, b));
        return;
      end
      want[31:0] = gained(expected_bins[2 * b], version_table[b][15:0], plan_unity[integration]);
      want[63:32] = gained(expected_bins[2 * b + 1], version_table[b][31:16], plan_unity[integration]);
      if (want != packet_data[p][b]) begin
        fail($sformatf("spectrum of integration %0d (frames %0d to %0d, unity %0d) differs at beat %0d: got %016h, expected %016h",
                       integration, plan_first_frame[integration], plan_first_frame[integration] + plan_length[integration] - 1,
                       plan_unity[integration], b, packet_data[p][b], want));
        return;
      end
    end
    checked_spectra++;
  endtask

  // Accesses against the readout windows: refused from a spectrum's first beat to its last, performed
  // well before and after.
  task automatic check_accesses();
    int refused_inside;
    int performed_outside;
    bit during_readout;
    bit near_readout;
    refused_inside = 0;
    performed_outside = 0;
    for (int a = 0; a < accesses; a++) begin
      during_readout = 1'b0;
      near_readout = 1'b0;
      for (int p = 0; p < packets; p++) begin
        if (access_cycle[a] >= packet_first[p] && access_cycle[a] <= packet_last[p] - 2)
          during_readout = 1'b1;
        if (access_cycle[a] >= packet_first[p] - 300 && access_cycle[a] <= packet_last[p] + 2)
          near_readout = 1'b1;
      end
      if (during_readout && !access_refused[a])
        fail($sformatf("access to word %0d at cycle %0d performed during a readout", access_word[a], access_cycle[a]));
      if (!near_readout && access_refused[a] && !(access_cycle[a] >= hold_from && access_cycle[a] < hold_to + 3000))
        fail($sformatf("access to word %0d at cycle %0d refused with no readout near_readout", access_word[a], access_cycle[a]));
      if (during_readout)
        refused_inside++;
      if (!near_readout && !access_refused[a])
        performed_outside++;
    end
    $display("note: %0d accesses, %0d inside readouts, %0d performed between them", accesses, refused_inside, performed_outside);
  endtask

  initial begin : spectrum_checker
    forever begin
      wait (packets_checked < packets);
      check_packet(packets_checked);
      packets_checked++;
    end
  end

  // RESET AND STREAM CONTROL
  task automatic reset_engine(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    stream_on = 1'b0;
    repeat (length)
      @(negedge clk);
    rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic start_stream();
    @(posedge clk);
    stream_sample = 0;
    stream_on = 1'b1;
  endtask

  // Waits until the spectra of integrations 0 to last have arrived or been dropped.
  task automatic wait_for_integrations(input int last, input longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (last_checked_seq[epoch] < last || packets_checked < packets) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("spectra arrived only up to integration %0d of %0d", last_checked_seq[epoch], last));
        return;
      end
    end
  endtask

  function automatic longint plan_end_cycle(int last);
    return longint'(plan_first_frame[last] + plan_length[last] + 1) * FRAME_CYCLES + 8000;
  endfunction

  // RUNS
  task automatic run_basic();
    load_case("engine_random");
    for (int i = 0; i < 8; i++)
      plan_add(1, i % 2 == 0);
    plan_build();
    reset_engine(8);
    start_stream();
    write_gain_table();
    wait_for_integrations(7, plan_end_cycle(7));
  endtask

  task automatic run_tone_length2();
    load_case("engine_tone");
    for (int i = 0; i < 4; i++)
      plan_add(2, 1'b0);
    plan_build();
    drain_percent = 45;
    reset_engine(8);
    start_stream();
    write_gain_table();
    wait_for_integrations(3, plan_end_cycle(3));
  endtask

  task automatic run_pulses();
    load_case("engine_random");
    for (int i = 0; i < 4; i++)
      plan_add(1, 1'b1);
    plan_build();
    ready_mode = READY_PULSES;
    drain_percent = 70;
    reset_engine(8);
    start_stream();
    wait_for_integrations(3, plan_end_cycle(3) + 4 * FRAME_CYCLES);
  endtask

  task automatic run_stale();
    load_case("engine_random");
    for (int i = 0; i < 4; i++)
      plan_add(1, 1'b1);
    plan_build();
    ready_mode = READY_STALE;
    reset_engine(8);
    start_stream();
    wait_for_integrations(3, plan_end_cycle(3));
    if (stale_drops < 3)
      fail($sformatf("only %0d spectra waited for a low ready", stale_drops));
  endtask

  task automatic run_accesses();
    bit refused;
    logic [31:0] data;
    load_case("engine_tone");
    for (int i = 0; i < 6; i++)
      plan_add(1, i == 0);
    plan_build();
    reset_engine(8);
    start_stream();
    write_gain_table();
    while (last_checked_seq[epoch] < 5 && cycle < plan_end_cycle(5)) begin
      if (next_random(bench_random) % 2 == 0)
        cfg_access(1'b1, random_range(0, BEATS - 1), random_gain_word(), refused, data);
      else
        cfg_access(1'b0, random_range(0, BEATS - 1), 32'h0, refused, data);
      repeat (random_range(0, 30))
        @(negedge clk);
    end
    wait_for_integrations(5, 2 * FRAME_CYCLES);
  endtask

  task automatic run_overrun();
    load_case("engine_random");
    for (int i = 0; i < 8; i++)
      plan_add(1, 1'b1);
    plan_build();
    hold_from = 2 * FRAME_CYCLES + 6500;
    hold_to = hold_from + 2 * FRAME_CYCLES + 2000;
    reset_engine(8);
    start_stream();
    wait_for_integrations(7, plan_end_cycle(7));
    if (gaps == 0)
      fail("no integration was dropped during the hold-off");
  endtask

  task automatic run_lengths();
    load_case("engine_random");
    plan_add(1, 1'b1);
    plan_add(3, 1'b0);
    plan_add(2, 1'b1);
    plan_add(1, 1'b0);
    plan_add(1, 1'b1);
    plan_build();
    reset_engine(8);
    start_stream();
    write_gain_table();
    wait_for_integrations(4, plan_end_cycle(4));
  endtask

  task automatic run_saturation();
    load_case("engine_tone");
    fixed_source = 0;
    plan_add(66, 1'b0);
    plan_build();
    reset_engine(8);
    start_stream();
    for (int w = 0; w < BEATS; w++)
      gain_write_retry(w, (w >= 170 && w < 190) ? 32'hFFFF_FFFF : random_gain_word());
    wait_for_integrations(0, plan_end_cycle(0));
  endtask

  task automatic run_reset();
    load_case("engine_random");
    for (int i = 0; i < 6; i++)
      plan_add(1, i % 3 != 0);
    plan_build();
    reset_engine(8);
    start_stream();
    write_gain_table();
    wait (packets == 1 && beat == 100);
    reset_engine(16);
    epoch = 1;
    start_stream();
    wait_for_integrations(3, plan_end_cycle(3));
  endtask

  task automatic finish_run();
    repeat (200)
      @(posedge clk);
    check_accesses();
    $display("spectra: %0d checked, %0d dropped, %0d sts_overrun pulses", checked_spectra, gaps, overrun_pulses);
    for (int k = 1; k < 16 && ready_mode == READY_PULSES; k++)
      if (latency_candidates & (1 << k)) begin
        $display("note: ready register to beat at the collector: %0d cycles", k);
        break;
      end
    if (checked_spectra == 0)
      fail("no spectrum was checked");
    if (hold_from < 0 && gaps != 0)
      fail($sformatf("%0d integrations dropped with the ready never held off", gaps));
    if (overrun_pulses != gaps)
      fail($sformatf("%0d sts_overrun pulses for %0d dropped integrations", overrun_pulses, gaps));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin : main
    for (int w = 0; w < BEATS; w++) begin
      gain_known[w] = 1'b0;
      gain_now[w] = 32'h0;
    end
    for (int k = 0; k < 64; k++)
      ready_history[k] = 1'b0;
    #1;
    case (test_name)
      "basic": run_basic();
      "tone_length2": run_tone_length2();
      "pulses": run_pulses();
      "stale": run_stale();
      "accesses": run_accesses();
      "overrun": run_overrun();
      "lengths": run_lengths();
      "saturation": run_saturation();
      "reset": run_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(real'(1_200_000));
    fail("watchdog");
    $finish;
  end

endmodule
