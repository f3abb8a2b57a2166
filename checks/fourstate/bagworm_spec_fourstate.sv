`timescale 1ns/1ps

module bagworm_spec_fourstate;

  // TIMING
  // rst_n passes the port, distribution, station and engine input registers at edges 1 to 4,
  // and the top's core reset leaves its own pipeline at edge 4 as well. The collector's output
  // registers take their reset values at edge 5, so the stream's control outputs must be known
  // from cycle 5 (the value after edge 5) to the end of the run. hresetn acts directly, so
  // hreadyout and hresp must be known from hclk cycle 1.
  localparam real CLK_PERIOD_NS = 0.8889;
  localparam real HCLK_PERIOD_NS = 4.0;
  localparam int  RESET_CYCLES = 32;            // the interface's minimum rst_n length
  localparam int  HRESET_CYCLES = 4;            // the interface's minimum hresetn length
  localparam int  KNOWN_FROM = 5;
  localparam int  HKNOWN_FROM = 1;
  localparam int  RUN_CYCLES = 320;
  localparam int  WAIT_LIMIT = 64;              // hclk cycles for one transfer
  localparam int  STATUS_POLLS = 40;
  localparam int  CONTROLS = 5;
  localparam int  HCONTROLS = 2;
  localparam logic [31:0] CHAN_RESET = 32'h7654_3210;
  localparam logic [31:0] GAIN_DATA = 32'hFFFF_FFFF;

  // PORTS
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'h0;
  wire  [8:0]  scan_out;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  wire         hready;
  logic [15:0] haddr = 16'h0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'h0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic [15:0] adc_data = 16'h0;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  wire  [2:0]  m_axis_tid;
  wire  [7:0]  m_axis_tuser;

  // A single slave: the bus's hready is the slave's own hreadyout.
  assign hready = hreadyout;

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

  // CLOCKS AND CYCLE COUNTS
  int cycle = 0;                                 // rising edges of clk so far
  int hcycle = 0;                                // rising edges of hclk so far

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = !hclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
  end

  // CORE STIMULUS
  // Inputs change on the falling edge, away from the edge that samples them.
  logic [15:0] noise = 16'hACE1;

  always @(negedge clk) begin
    noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    adc_data <= noise;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
  end

  // CONTROL OUTPUTS
  string                control_name [CONTROLS] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tid",
                                                    "m_axis_tuser", "scan_out"};
  string                hcontrol_name [HCONTROLS] = '{"hreadyout", "hresp"};
  logic [CONTROLS-1:0]  control_unknown;
  logic [HCONTROLS-1:0] hcontrol_unknown;
  logic [CONTROLS-1:0]  control_reported = '0;
  logic [HCONTROLS-1:0] hcontrol_reported = '0;
  int                   last_unknown [CONTROLS];
  int                   hlast_unknown [HCONTROLS];
  logic                 scan_checked = 1'b1;
  int                   errors = 0;
  int                   checked_cycles = 0;
  int                   hchecked_cycles = 0;
  int                   data_checks = 0;

  always_comb begin
    control_unknown[0] = $isunknown(m_axis_tvalid);
    control_unknown[1] = $isunknown(m_axis_tlast);
    control_unknown[2] = $isunknown(m_axis_tid);
    control_unknown[3] = $isunknown(m_axis_tuser);
    control_unknown[4] = scan_checked && $isunknown(scan_out);
    hcontrol_unknown[0] = $isunknown(hreadyout);
    hcontrol_unknown[1] = $isunknown(hresp);
  end

  // A stitched netlist drives scan_out from the last flop of each chain, which holds functional
  // data while scan_en is low.
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = 0;
    end
    for (int i = 0; i < HCONTROLS; i++) begin
      hlast_unknown[i] = 0;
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
      if (scan_checked && !$isunknown(scan_out) && scan_out != 9'h0) begin
        $display("FAIL scan_out is %h with scan_en low at cycle %0d", scan_out, cycle);
        errors++;
      end
    end
    if (m_axis_tvalid === 1'b1) begin
      data_checks++;
      if ($isunknown(m_axis_tdata)) begin
        $display("FAIL m_axis_tdata unknown with m_axis_tvalid at cycle %0d", cycle);
        errors++;
      end
    end
  end

  always @(negedge hclk) begin
    for (int i = 0; i < HCONTROLS; i++) begin
      if (hcontrol_unknown[i]) begin
        hlast_unknown[i] = hcycle;
        if (hcycle >= HKNOWN_FROM && !hcontrol_reported[i]) begin
          $display("FAIL %s unknown at hclk cycle %0d", hcontrol_name[i], hcycle);
          hcontrol_reported[i] = 1'b1;
          errors++;
        end
      end
    end
    if (hcycle >= HKNOWN_FROM) begin
      hchecked_cycles++;
    end
  end

  // AHB-LITE TRANSFERS
  // Called on a falling edge of hclk with hreadyout high. The address phase is taken at the next
  // rising edge, and the task returns on the falling edge before the rising edge that ends the
  // data phase, when hrdata and hresp are valid. The next call can start there, since the
  // address phase of one transfer overlaps the data phase of the one before.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic response);
    int waited;
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    @(negedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= write ? wdata : 32'h0;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    if (hreadyout !== 1'b1) begin
      $display("FAIL no hreadyout within %0d hclk cycles of the access to %h at hclk cycle %0d",
               WAIT_LIMIT, address, hcycle);
      errors++;
    end
    rdata = hrdata;
    response = hresp;
    if (!write && response === 1'b0) begin
      data_checks++;
      if ($isunknown(hrdata)) begin
        $display("FAIL hrdata unknown in the read of %h at hclk cycle %0d", address, hcycle);
        errors++;
      end
    end
  endtask

  task automatic expect_okay(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic response;
    transfer(write, address, wdata, rdata, response);
    if (response !== 1'b0) begin
      $display("FAIL ERROR response to the %s of %h at hclk cycle %0d", write ? "write" : "read",
               address, hcycle);
      errors++;
    end
  endtask

  // RUN
  // GAIN addresses are 0x1000 + 0x400 e + 4 b. The platform's SRAM model ORs a write into the
  // old word, which starts unknown, so only an all-ones word reads back fully known.
  int sequence_done = 0;

  initial begin
    logic [31:0] rdata;
    int          polls;

    wait (hcycle == HRESET_CYCLES);
    @(negedge hclk);
    hresetn <= 1'b1;

    // first cycle after hresetn
    expect_okay(1'b0, 16'h0000, 32'h0, rdata);
    if (rdata !== CHAN_RESET) begin
      $display("FAIL CHAN reads %h after hresetn", rdata);
      errors++;
    end

    // core out of reset
    polls = 0;
    rdata = 32'h1;
    while (rdata[0] !== 1'b0 && polls < STATUS_POLLS) begin
      expect_okay(1'b0, 16'h001C, 32'h0, rdata);
      polls++;
    end
    if (rdata[0] !== 1'b0) begin
      $display("FAIL STATUS still shows the core in reset at hclk cycle %0d", hcycle);
      errors++;
    end

    // gain words of engines 0 and 7
    for (int e = 0; e < 8; e += 7) begin
      expect_okay(1'b1, 16'(16'h1000 + 16'h400 * e + 16'h94), GAIN_DATA, rdata);
      expect_okay(1'b0, 16'(16'h1000 + 16'h400 * e + 16'h94), 32'h0, rdata);
      if (rdata !== GAIN_DATA) begin
        $display("FAIL GAIN word of engine %0d reads %h after writing %h", e, rdata, GAIN_DATA);
        errors++;
      end
    end

    // commit and every register
    expect_okay(1'b1, 16'h0010, 32'h1, rdata);
    for (int index = 0; index < 8; index++) begin
      expect_okay(1'b0, 16'(4 * index), 32'h0, rdata);
    end
    sequence_done = 1;
    $display("AHB-Lite sequence done at hclk cycle %0d, cycle %0d", hcycle, cycle);
  end

  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    if (!sequence_done) begin
      $display("FAIL the AHB-Lite sequence did not finish");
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
    for (int i = 0; i < HCONTROLS; i++) begin
      if (hcontrol_unknown[i]) begin
        $display("KNOWN %s never", hcontrol_name[i]);
      end else begin
        $display("KNOWN %s from hclk cycle %0d", hcontrol_name[i], hlast_unknown[i] + 1);
      end
    end
    $display("CHECKED %0d cycles, %0d hclk cycles, %0d control outputs, %0d data words", checked_cycles,
             hchecked_cycles, CONTROLS + HCONTROLS - !scan_checked, data_checks);
    if (errors == 0 && checked_cycles > 0 && hchecked_cycles > 0 && data_checks > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD_NS * (RUN_CYCLES + 100));
    $display("FAIL watchdog at cycle %0d", cycle);
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
