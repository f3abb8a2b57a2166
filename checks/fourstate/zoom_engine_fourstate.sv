`timescale 1ns/1ps

module zoom_engine_fourstate;

  // TIMING
  // The engine's input register takes rst_n low at edge 1, and every engine register with a
  // reset takes its reset value at edge 2. Every output comes straight from a register, so all
  // control outputs must be known from cycle 2 (the value after edge 2) to the end of the run.
  localparam real PERIOD_NS = 0.8889;
  localparam int  RESET_CYCLES = 32;            // the interface's minimum rst_n length
  localparam int  KNOWN_FROM = 2;
  localparam int  RUN_CYCLES = 480;
  localparam int  ACCESS_CYCLE = 60;            // first gain access, after the release
  localparam int  DONE_LIMIT = 8;               // cycles from an access to cfg_done
  localparam int  CONTROLS = 7;
  localparam logic [7:0]  GAIN_WORD = 8'd37;
  localparam logic [31:0] GAIN_DATA = 32'hFFFF_FFFF;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_frame = 1'b0;
  logic        smp_integ = 1'b0;
  logic [15:0] smp_data = 16'h0;
  logic        cfg_unity = 1'b0;
  wire         rdo_pending;
  logic        rdo_ready = 1'b1;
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

  // CLOCK AND CYCLE COUNT
  int cycle = 0;                                 // rising edges so far

  always #(PERIOD_NS / 2.0) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS
  // Inputs change on the falling edge, away from the edge that samples them.
  logic [15:0] noise = 16'hACE1;
  int          sample_count = 0;

  always @(negedge clk) begin
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    smp_data <= noise;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    smp_valid <= 1'b0;
    smp_frame <= 1'b0;
    smp_integ <= 1'b0;
    if (cycle > RESET_CYCLES + 8 && cycle % 8 == 0) begin
      smp_valid <= 1'b1;
      smp_frame <= (sample_count == 0);
      smp_integ <= (sample_count == 0);
      sample_count <= sample_count + 1;
    end
  end

  // CONTROL OUTPUTS
  string               control_name [CONTROLS] = '{"rdo_pending", "rdo_valid", "rdo_last",
                                                   "cfg_done", "cfg_refused", "sts_overrun", "scan_out"};
  logic [CONTROLS-1:0] control_unknown;
  logic [CONTROLS-1:0] control_reported = '0;
  int                  last_unknown [CONTROLS];
  logic                scan_checked = 1'b1;
  int                  errors = 0;
  int                  checked_cycles = 0;
  int                  data_checks = 0;

  always_comb begin
    control_unknown[0] = $isunknown(rdo_pending);
    control_unknown[1] = $isunknown(rdo_valid);
    control_unknown[2] = $isunknown(rdo_last);
    control_unknown[3] = $isunknown(cfg_done);
    control_unknown[4] = $isunknown(cfg_refused);
    control_unknown[5] = $isunknown(sts_overrun);
    control_unknown[6] = scan_checked && $isunknown(scan_out);
  end

  // A stitched netlist drives scan_out from the last flop of each chain, which holds functional
  // data while scan_en is low.
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = 0;
    end
    if ($test$plusargs("scan_stitched")) begin
      scan_checked = 1'b0;
      $display("scan_out not checked in a netlist with stitched scan chains");
    end
  end

  // The value after edge k is sampled at the falling edge that follows it.
  always @(negedge clk) begin
    if (cycle == KNOWN_FROM) begin
      $display("CHECK control outputs from cycle %0d", KNOWN_FROM);
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_unknown[i]) begin
        last_unknown[i] = cycle;
        if (cycle >= KNOWN_FROM && !control_reported[i]) begin
          $display("FAIL %s unknown at cycle %0d", control_name[i], cycle);
          control_reported[i] = 1'b1;
          errors++;
        end
      end
    end
    if (cycle >= KNOWN_FROM) begin
      checked_cycles++;
      if (scan_checked && !$isunknown(scan_out) && scan_out != 8'h0) begin
        $display("FAIL scan_out is %h with scan_en low at cycle %0d", scan_out, cycle);
        errors++;
      end
    end
  end

  // QUALIFIED DATA
  // rdo_data and rdo_seq carry data only with rdo_valid, and cfg_rdata only with the cfg_done
  // of a read.
  logic read_outstanding = 1'b0;

  always @(negedge clk) begin
    if (rdo_valid === 1'b1) begin
      data_checks++;
      if ($isunknown(rdo_data) || $isunknown(rdo_seq)) begin
        $display("FAIL rdo_data or rdo_seq unknown with rdo_valid at cycle %0d", cycle);
        errors++;
      end
    end
    if (cfg_done === 1'b1 && cfg_refused === 1'b0 && read_outstanding) begin
      data_checks++;
      if ($isunknown(cfg_rdata)) begin
        $display("FAIL cfg_rdata unknown with cfg_done at cycle %0d", cycle);
        errors++;
      end else if (cfg_rdata != GAIN_DATA) begin
        $display("FAIL cfg_rdata %h after writing %h at cycle %0d", cfg_rdata, GAIN_DATA, cycle);
        errors++;
      end
    end
  end

  // GAIN ACCESSES
  // The platform's SRAM model ORs a write into the old word, which starts unknown, so only an
  // all-ones word reads back fully known.
  task automatic gain_access(input logic write);
    int waited;
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= GAIN_WORD;
    cfg_wdata <= GAIN_DATA;
    read_outstanding <= !write;
    @(negedge clk);
    cfg_valid <= 1'b0;
    waited = 0;
    while (cfg_done !== 1'b1 && waited <= DONE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (cfg_done !== 1'b1) begin
      $display("FAIL no cfg_done within %0d cycles of the %s at cycle %0d", DONE_LIMIT,
               write ? "write" : "read", cycle);
      errors++;
    end else if (cfg_refused !== 1'b0) begin
      $display("FAIL %s refused at cycle %0d", write ? "write" : "read", cycle);
      errors++;
    end
    @(negedge clk);
    read_outstanding <= 1'b0;
  endtask

  // RUN
  int accesses_done = 0;

  initial begin
    wait (cycle == ACCESS_CYCLE);
    gain_access(1'b1);
    gain_access(1'b0);
    accesses_done = 1;
  end

  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    if (!accesses_done) begin
      $display("FAIL gain accesses did not finish");
      errors++;
    end
    for (int i = 0; i < CONTROLS; i++) begin
      if (control_name[i] == "scan_out" && !scan_checked) begin
        continue;
      end
      if (control_unknown[i]) begin
        $display("KNOWN %s never", control_name[i]);
      end else begin
        $display("KNOWN %s from cycle %0d", control_name[i], last_unknown[i] + 1);
      end
    end
    $display("CHECKED %0d cycles, %0d control outputs, %0d data words", checked_cycles,
             CONTROLS - !scan_checked, data_checks);
    if (errors == 0 && checked_cycles > 0 && data_checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (RUN_CYCLES + 100));
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
