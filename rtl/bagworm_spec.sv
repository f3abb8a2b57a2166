// Bagworm-SPEC top level: channelizer, eight zoom engines, collector and AHB-Lite slave.
module bagworm_spec (
  // scan
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // AHB-Lite
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // ADC
  input  logic [15:0] adc_data,

  // stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  output logic [2:0]  m_axis_tid,
  output logic [7:0]  m_axis_tuser
);

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // CORE RESET
  logic distribution_reset_n;
  logic core_reset_n;
  logic core_in_reset;

  reset_pipeline u_reset_pipeline (
    .clk                  (clk),
    .rst_n                (rst_n),
    .distribution_reset_n (distribution_reset_n),
    .core_reset_n         (core_reset_n),
    .core_in_reset        (core_in_reset)
  );

  // CHANNELIZER
  logic              set_store;
  logic [31:0]       set_chan;
  logic [31:0]       set_shift;
  logic [15:0]       set_integ;
  logic [7:0]        set_unity;
  logic [3:0]        set_tag;
  logic              applied_pulse;
  logic [7:0]        applied_seq;
  logic [3:0]        applied_tag;
  logic              smp_valid;
  logic              smp_frame;
  logic              smp_integ;
  logic [127:0]      smp_data;
  logic [7:0]        smp_unity;

  channelizer u_channelizer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_n         (core_reset_n),
    .adc_data      (adc_data),
    .set_store     (set_store),
    .set_chan      (set_chan),
    .set_shift     (set_shift),
    .set_integ     (set_integ),
    .set_unity     (set_unity),
    .set_tag       (set_tag),
    .applied_pulse (applied_pulse),
    .applied_seq   (applied_seq),
    .applied_tag   (applied_tag),
    .smp_valid     (smp_valid),
    .smp_frame     (smp_frame),
    .smp_integ     (smp_integ),
    .smp_data      (smp_data),
    .smp_unity     (smp_unity)
  );

  // STATIONS AND ENGINES
  logic [7:0]        collector_rdo_ready;
  logic [7:0]        router_cfg_valid;
  logic              router_cfg_write;
  logic [7:0]        router_cfg_addr;
  logic [31:0]       router_cfg_wdata;

  logic [7:0]        station_rdo_pending;
  logic [7:0]        station_rdo_valid;
  logic [7:0]        station_cfg_done;
  logic [7:0]        station_cfg_refused;

  // Column buses: entry k is the bus that leaves station k toward the south band. Stations 3
  // and 7, at the north end of each column, start them.
  logic [7:0]        column_rdo_last;
  logic [7:0][63:0]  column_rdo_data;
  logic [7:0][7:0]   column_rdo_seq;
  logic [7:0][31:0]  column_cfg_rdata;
  logic [7:0]        station_sts_overrun;

  logic [7:0]        engine_rst_n;
  logic [7:0]        engine_smp_valid;
  logic [7:0]        engine_smp_frame;
  logic [7:0]        engine_smp_integ;
  logic [7:0][15:0]  engine_smp_data;
  logic [7:0]        engine_cfg_unity;
  logic [7:0]        engine_rdo_ready;
  logic [7:0]        engine_cfg_valid;
  logic [7:0]        engine_cfg_write;
  logic [7:0][7:0]   engine_cfg_addr;
  logic [7:0][31:0]  engine_cfg_wdata;
  logic [7:0]        engine_rdo_pending;
  logic [7:0]        engine_rdo_valid;
  logic [7:0]        engine_rdo_last;
  logic [7:0][63:0]  engine_rdo_data;
  logic [7:0][7:0]   engine_rdo_seq;
  logic [7:0]        engine_cfg_done;
  logic [7:0]        engine_cfg_refused;
  logic [7:0][31:0]  engine_cfg_rdata;
  logic [7:0]        engine_sts_overrun;

  station u_station0 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[0]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[15:0]),
    .cfg_unity_in    (smp_unity[0]),
    .rdo_ready_in    (collector_rdo_ready[0]),
    .cfg_valid_in    (router_cfg_valid[0]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[0]),
    .smp_frame_out   (engine_smp_frame[0]),
    .smp_integ_out   (engine_smp_integ[0]),
    .smp_data_out    (engine_smp_data[0]),
    .cfg_unity_out   (engine_cfg_unity[0]),
    .rdo_ready_out   (engine_rdo_ready[0]),
    .cfg_valid_out   (engine_cfg_valid[0]),
    .cfg_write_out   (engine_cfg_write[0]),
    .cfg_addr_out    (engine_cfg_addr[0]),
    .cfg_wdata_out   (engine_cfg_wdata[0]),
    .rdo_pending_in  (engine_rdo_pending[0]),
    .rdo_valid_in    (engine_rdo_valid[0]),
    .rdo_last_in     (engine_rdo_last[0]),
    .rdo_data_in     (engine_rdo_data[0]),
    .rdo_seq_in      (engine_rdo_seq[0]),
    .cfg_done_in     (engine_cfg_done[0]),
    .cfg_refused_in  (engine_cfg_refused[0]),
    .cfg_rdata_in    (engine_cfg_rdata[0]),
    .sts_overrun_in  (engine_sts_overrun[0]),
    .rdo_pending_out (station_rdo_pending[0]),
    .rdo_valid_out   (station_rdo_valid[0]),
    .cfg_done_out    (station_cfg_done[0]),
    .cfg_refused_out (station_cfg_refused[0]),
    .sts_overrun_out (station_sts_overrun[0]),
    .column_rdo_last_in   (column_rdo_last[1]),
    .column_rdo_data_in   (column_rdo_data[1]),
    .column_rdo_seq_in    (column_rdo_seq[1]),
    .column_cfg_rdata_in  (column_cfg_rdata[1]),
    .column_rdo_last_out  (column_rdo_last[0]),
    .column_rdo_data_out  (column_rdo_data[0]),
    .column_rdo_seq_out   (column_rdo_seq[0]),
    .column_cfg_rdata_out (column_cfg_rdata[0])
  );

  station u_station1 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[1]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[31:16]),
    .cfg_unity_in    (smp_unity[1]),
    .rdo_ready_in    (collector_rdo_ready[1]),
    .cfg_valid_in    (router_cfg_valid[1]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[1]),
    .smp_frame_out   (engine_smp_frame[1]),
    .smp_integ_out   (engine_smp_integ[1]),
    .smp_data_out    (engine_smp_data[1]),
    .cfg_unity_out   (engine_cfg_unity[1]),
    .rdo_ready_out   (engine_rdo_ready[1]),
    .cfg_valid_out   (engine_cfg_valid[1]),
    .cfg_write_out   (engine_cfg_write[1]),
    .cfg_addr_out    (engine_cfg_addr[1]),
    .cfg_wdata_out   (engine_cfg_wdata[1]),
    .rdo_pending_in  (engine_rdo_pending[1]),
    .rdo_valid_in    (engine_rdo_valid[1]),
    .rdo_last_in     (engine_rdo_last[1]),
    .rdo_data_in     (engine_rdo_data[1]),
    .rdo_seq_in      (engine_rdo_seq[1]),
    .cfg_done_in     (engine_cfg_done[1]),
    .cfg_refused_in  (engine_cfg_refused[1]),
    .cfg_rdata_in    (engine_cfg_rdata[1]),
    .sts_overrun_in  (engine_sts_overrun[1]),
    .rdo_pending_out (station_rdo_pending[1]),
    .rdo_valid_out   (station_rdo_valid[1]),
    .cfg_done_out    (station_cfg_done[1]),
    .cfg_refused_out (station_cfg_refused[1]),
    .sts_overrun_out (station_sts_overrun[1]),
    .column_rdo_last_in   (column_rdo_last[2]),
    .column_rdo_data_in   (column_rdo_data[2]),
    .column_rdo_seq_in    (column_rdo_seq[2]),
    .column_cfg_rdata_in  (column_cfg_rdata[2]),
    .column_rdo_last_out  (column_rdo_last[1]),
    .column_rdo_data_out  (column_rdo_data[1]),
    .column_rdo_seq_out   (column_rdo_seq[1]),
    .column_cfg_rdata_out (column_cfg_rdata[1])
  );

  station u_station2 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[2]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[47:32]),
    .cfg_unity_in    (smp_unity[2]),
    .rdo_ready_in    (collector_rdo_ready[2]),
    .cfg_valid_in    (router_cfg_valid[2]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[2]),
    .smp_frame_out   (engine_smp_frame[2]),
    .smp_integ_out   (engine_smp_integ[2]),
    .smp_data_out    (engine_smp_data[2]),
    .cfg_unity_out   (engine_cfg_unity[2]),
    .rdo_ready_out   (engine_rdo_ready[2]),
    .cfg_valid_out   (engine_cfg_valid[2]),
    .cfg_write_out   (engine_cfg_write[2]),
    .cfg_addr_out    (engine_cfg_addr[2]),
    .cfg_wdata_out   (engine_cfg_wdata[2]),
    .rdo_pending_in  (engine_rdo_pending[2]),
    .rdo_valid_in    (engine_rdo_valid[2]),
    .rdo_last_in     (engine_rdo_last[2]),
    .rdo_data_in     (engine_rdo_data[2]),
    .rdo_seq_in      (engine_rdo_seq[2]),
    .cfg_done_in     (engine_cfg_done[2]),
    .cfg_refused_in  (engine_cfg_refused[2]),
    .cfg_rdata_in    (engine_cfg_rdata[2]),
    .sts_overrun_in  (engine_sts_overrun[2]),
    .rdo_pending_out (station_rdo_pending[2]),
    .rdo_valid_out   (station_rdo_valid[2]),
    .cfg_done_out    (station_cfg_done[2]),
    .cfg_refused_out (station_cfg_refused[2]),
    .sts_overrun_out (station_sts_overrun[2]),
    .column_rdo_last_in   (column_rdo_last[3]),
    .column_rdo_data_in   (column_rdo_data[3]),
    .column_rdo_seq_in    (column_rdo_seq[3]),
    .column_cfg_rdata_in  (column_cfg_rdata[3]),
    .column_rdo_last_out  (column_rdo_last[2]),
    .column_rdo_data_out  (column_rdo_data[2]),
    .column_rdo_seq_out   (column_rdo_seq[2]),
    .column_cfg_rdata_out (column_cfg_rdata[2])
  );

  station u_station3 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[3]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[63:48]),
    .cfg_unity_in    (smp_unity[3]),
    .rdo_ready_in    (collector_rdo_ready[3]),
    .cfg_valid_in    (router_cfg_valid[3]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[3]),
    .smp_frame_out   (engine_smp_frame[3]),
    .smp_integ_out   (engine_smp_integ[3]),
    .smp_data_out    (engine_smp_data[3]),
    .cfg_unity_out   (engine_cfg_unity[3]),
    .rdo_ready_out   (engine_rdo_ready[3]),
    .cfg_valid_out   (engine_cfg_valid[3]),
    .cfg_write_out   (engine_cfg_write[3]),
    .cfg_addr_out    (engine_cfg_addr[3]),
    .cfg_wdata_out   (engine_cfg_wdata[3]),
    .rdo_pending_in  (engine_rdo_pending[3]),
    .rdo_valid_in    (engine_rdo_valid[3]),
    .rdo_last_in     (engine_rdo_last[3]),
    .rdo_data_in     (engine_rdo_data[3]),
    .rdo_seq_in      (engine_rdo_seq[3]),
    .cfg_done_in     (engine_cfg_done[3]),
    .cfg_refused_in  (engine_cfg_refused[3]),
    .cfg_rdata_in    (engine_cfg_rdata[3]),
    .sts_overrun_in  (engine_sts_overrun[3]),
    .rdo_pending_out (station_rdo_pending[3]),
    .rdo_valid_out   (station_rdo_valid[3]),
    .cfg_done_out    (station_cfg_done[3]),
    .cfg_refused_out (station_cfg_refused[3]),
    .sts_overrun_out (station_sts_overrun[3]),
    .column_rdo_last_in   (1'b0),
    .column_rdo_data_in   ('0),
    .column_rdo_seq_in    ('0),
    .column_cfg_rdata_in  ('0),
    .column_rdo_last_out  (column_rdo_last[3]),
    .column_rdo_data_out  (column_rdo_data[3]),
    .column_rdo_seq_out   (column_rdo_seq[3]),
    .column_cfg_rdata_out (column_cfg_rdata[3])
  );

  station u_station4 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[4]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[79:64]),
    .cfg_unity_in    (smp_unity[4]),
    .rdo_ready_in    (collector_rdo_ready[4]),
    .cfg_valid_in    (router_cfg_valid[4]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[4]),
    .smp_frame_out   (engine_smp_frame[4]),
    .smp_integ_out   (engine_smp_integ[4]),
    .smp_data_out    (engine_smp_data[4]),
    .cfg_unity_out   (engine_cfg_unity[4]),
    .rdo_ready_out   (engine_rdo_ready[4]),
    .cfg_valid_out   (engine_cfg_valid[4]),
    .cfg_write_out   (engine_cfg_write[4]),
    .cfg_addr_out    (engine_cfg_addr[4]),
    .cfg_wdata_out   (engine_cfg_wdata[4]),
    .rdo_pending_in  (engine_rdo_pending[4]),
    .rdo_valid_in    (engine_rdo_valid[4]),
    .rdo_last_in     (engine_rdo_last[4]),
    .rdo_data_in     (engine_rdo_data[4]),
    .rdo_seq_in      (engine_rdo_seq[4]),
    .cfg_done_in     (engine_cfg_done[4]),
    .cfg_refused_in  (engine_cfg_refused[4]),
    .cfg_rdata_in    (engine_cfg_rdata[4]),
    .sts_overrun_in  (engine_sts_overrun[4]),
    .rdo_pending_out (station_rdo_pending[4]),
    .rdo_valid_out   (station_rdo_valid[4]),
    .cfg_done_out    (station_cfg_done[4]),
    .cfg_refused_out (station_cfg_refused[4]),
    .sts_overrun_out (station_sts_overrun[4]),
    .column_rdo_last_in   (column_rdo_last[5]),
    .column_rdo_data_in   (column_rdo_data[5]),
    .column_rdo_seq_in    (column_rdo_seq[5]),
    .column_cfg_rdata_in  (column_cfg_rdata[5]),
    .column_rdo_last_out  (column_rdo_last[4]),
    .column_rdo_data_out  (column_rdo_data[4]),
    .column_rdo_seq_out   (column_rdo_seq[4]),
    .column_cfg_rdata_out (column_cfg_rdata[4])
  );

  station u_station5 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[5]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[95:80]),
    .cfg_unity_in    (smp_unity[5]),
    .rdo_ready_in    (collector_rdo_ready[5]),
    .cfg_valid_in    (router_cfg_valid[5]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[5]),
    .smp_frame_out   (engine_smp_frame[5]),
    .smp_integ_out   (engine_smp_integ[5]),
    .smp_data_out    (engine_smp_data[5]),
    .cfg_unity_out   (engine_cfg_unity[5]),
    .rdo_ready_out   (engine_rdo_ready[5]),
    .cfg_valid_out   (engine_cfg_valid[5]),
    .cfg_write_out   (engine_cfg_write[5]),
    .cfg_addr_out    (engine_cfg_addr[5]),
    .cfg_wdata_out   (engine_cfg_wdata[5]),
    .rdo_pending_in  (engine_rdo_pending[5]),
    .rdo_valid_in    (engine_rdo_valid[5]),
    .rdo_last_in     (engine_rdo_last[5]),
    .rdo_data_in     (engine_rdo_data[5]),
    .rdo_seq_in      (engine_rdo_seq[5]),
    .cfg_done_in     (engine_cfg_done[5]),
    .cfg_refused_in  (engine_cfg_refused[5]),
    .cfg_rdata_in    (engine_cfg_rdata[5]),
    .sts_overrun_in  (engine_sts_overrun[5]),
    .rdo_pending_out (station_rdo_pending[5]),
    .rdo_valid_out   (station_rdo_valid[5]),
    .cfg_done_out    (station_cfg_done[5]),
    .cfg_refused_out (station_cfg_refused[5]),
    .sts_overrun_out (station_sts_overrun[5]),
    .column_rdo_last_in   (column_rdo_last[6]),
    .column_rdo_data_in   (column_rdo_data[6]),
    .column_rdo_seq_in    (column_rdo_seq[6]),
    .column_cfg_rdata_in  (column_cfg_rdata[6]),
    .column_rdo_last_out  (column_rdo_last[5]),
    .column_rdo_data_out  (column_rdo_data[5]),
    .column_rdo_seq_out   (column_rdo_seq[5]),
    .column_cfg_rdata_out (column_cfg_rdata[5])
  );

  station u_station6 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[6]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[111:96]),
    .cfg_unity_in    (smp_unity[6]),
    .rdo_ready_in    (collector_rdo_ready[6]),
    .cfg_valid_in    (router_cfg_valid[6]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[6]),
    .smp_frame_out   (engine_smp_frame[6]),
    .smp_integ_out   (engine_smp_integ[6]),
    .smp_data_out    (engine_smp_data[6]),
    .cfg_unity_out   (engine_cfg_unity[6]),
    .rdo_ready_out   (engine_rdo_ready[6]),
    .cfg_valid_out   (engine_cfg_valid[6]),
    .cfg_write_out   (engine_cfg_write[6]),
    .cfg_addr_out    (engine_cfg_addr[6]),
    .cfg_wdata_out   (engine_cfg_wdata[6]),
    .rdo_pending_in  (engine_rdo_pending[6]),
    .rdo_valid_in    (engine_rdo_valid[6]),
    .rdo_last_in     (engine_rdo_last[6]),
    .rdo_data_in     (engine_rdo_data[6]),
    .rdo_seq_in      (engine_rdo_seq[6]),
    .cfg_done_in     (engine_cfg_done[6]),
    .cfg_refused_in  (engine_cfg_refused[6]),
    .cfg_rdata_in    (engine_cfg_rdata[6]),
    .sts_overrun_in  (engine_sts_overrun[6]),
    .rdo_pending_out (station_rdo_pending[6]),
    .rdo_valid_out   (station_rdo_valid[6]),
    .cfg_done_out    (station_cfg_done[6]),
    .cfg_refused_out (station_cfg_refused[6]),
    .sts_overrun_out (station_sts_overrun[6]),
    .column_rdo_last_in   (column_rdo_last[7]),
    .column_rdo_data_in   (column_rdo_data[7]),
    .column_rdo_seq_in    (column_rdo_seq[7]),
    .column_cfg_rdata_in  (column_cfg_rdata[7]),
    .column_rdo_last_out  (column_rdo_last[6]),
    .column_rdo_data_out  (column_rdo_data[6]),
    .column_rdo_seq_out   (column_rdo_seq[6]),
    .column_cfg_rdata_out (column_cfg_rdata[6])
  );

  station u_station7 (
    .clk             (clk),
    .reset_n_in      (distribution_reset_n),
    .engine_reset_n  (engine_rst_n[7]),
    .smp_valid_in    (smp_valid),
    .smp_frame_in    (smp_frame),
    .smp_integ_in    (smp_integ),
    .smp_data_in     (smp_data[127:112]),
    .cfg_unity_in    (smp_unity[7]),
    .rdo_ready_in    (collector_rdo_ready[7]),
    .cfg_valid_in    (router_cfg_valid[7]),
    .cfg_write_in    (router_cfg_write),
    .cfg_addr_in     (router_cfg_addr),
    .cfg_wdata_in    (router_cfg_wdata),
    .smp_valid_out   (engine_smp_valid[7]),
    .smp_frame_out   (engine_smp_frame[7]),
    .smp_integ_out   (engine_smp_integ[7]),
    .smp_data_out    (engine_smp_data[7]),
    .cfg_unity_out   (engine_cfg_unity[7]),
    .rdo_ready_out   (engine_rdo_ready[7]),
    .cfg_valid_out   (engine_cfg_valid[7]),
    .cfg_write_out   (engine_cfg_write[7]),
    .cfg_addr_out    (engine_cfg_addr[7]),
    .cfg_wdata_out   (engine_cfg_wdata[7]),
    .rdo_pending_in  (engine_rdo_pending[7]),
    .rdo_valid_in    (engine_rdo_valid[7]),
    .rdo_last_in     (engine_rdo_last[7]),
    .rdo_data_in     (engine_rdo_data[7]),
    .rdo_seq_in      (engine_rdo_seq[7]),
    .cfg_done_in     (engine_cfg_done[7]),
    .cfg_refused_in  (engine_cfg_refused[7]),
    .cfg_rdata_in    (engine_cfg_rdata[7]),
    .sts_overrun_in  (engine_sts_overrun[7]),
    .rdo_pending_out (station_rdo_pending[7]),
    .rdo_valid_out   (station_rdo_valid[7]),
    .cfg_done_out    (station_cfg_done[7]),
    .cfg_refused_out (station_cfg_refused[7]),
    .sts_overrun_out (station_sts_overrun[7]),
    .column_rdo_last_in   (1'b0),
    .column_rdo_data_in   ('0),
    .column_rdo_seq_in    ('0),
    .column_cfg_rdata_in  ('0),
    .column_rdo_last_out  (column_rdo_last[7]),
    .column_rdo_data_out  (column_rdo_data[7]),
    .column_rdo_seq_out   (column_rdo_seq[7]),
    .column_cfg_rdata_out (column_cfg_rdata[7])
  );

  zoom_engine u_engine0 (
    .clk         (clk),
    .rst_n       (engine_rst_n[0]),
    .smp_valid   (engine_smp_valid[0]),
    .smp_frame   (engine_smp_frame[0]),
    .smp_integ   (engine_smp_integ[0]),
    .smp_data    (engine_smp_data[0]),
    .cfg_unity   (engine_cfg_unity[0]),
    .rdo_pending (engine_rdo_pending[0]),
    .rdo_ready   (engine_rdo_ready[0]),
    .rdo_valid   (engine_rdo_valid[0]),
    .rdo_last    (engine_rdo_last[0]),
    .rdo_data    (engine_rdo_data[0]),
    .rdo_seq     (engine_rdo_seq[0]),
    .cfg_valid   (engine_cfg_valid[0]),
    .cfg_write   (engine_cfg_write[0]),
    .cfg_addr    (engine_cfg_addr[0]),
    .cfg_wdata   (engine_cfg_wdata[0]),
    .cfg_done    (engine_cfg_done[0]),
    .cfg_refused (engine_cfg_refused[0]),
    .cfg_rdata   (engine_cfg_rdata[0]),
    .sts_overrun (engine_sts_overrun[0]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine1 (
    .clk         (clk),
    .rst_n       (engine_rst_n[1]),
    .smp_valid   (engine_smp_valid[1]),
    .smp_frame   (engine_smp_frame[1]),
    .smp_integ   (engine_smp_integ[1]),
    .smp_data    (engine_smp_data[1]),
    .cfg_unity   (engine_cfg_unity[1]),
    .rdo_pending (engine_rdo_pending[1]),
    .rdo_ready   (engine_rdo_ready[1]),
    .rdo_valid   (engine_rdo_valid[1]),
    .rdo_last    (engine_rdo_last[1]),
    .rdo_data    (engine_rdo_data[1]),
    .rdo_seq     (engine_rdo_seq[1]),
    .cfg_valid   (engine_cfg_valid[1]),
    .cfg_write   (engine_cfg_write[1]),
    .cfg_addr    (engine_cfg_addr[1]),
    .cfg_wdata   (engine_cfg_wdata[1]),
    .cfg_done    (engine_cfg_done[1]),
    .cfg_refused (engine_cfg_refused[1]),
    .cfg_rdata   (engine_cfg_rdata[1]),
    .sts_overrun (engine_sts_overrun[1]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine2 (
    .clk         (clk),
    .rst_n       (engine_rst_n[2]),
    .smp_valid   (engine_smp_valid[2]),
    .smp_frame   (engine_smp_frame[2]),
    .smp_integ   (engine_smp_integ[2]),
    .smp_data    (engine_smp_data[2]),
    .cfg_unity   (engine_cfg_unity[2]),
    .rdo_pending (engine_rdo_pending[2]),
    .rdo_ready   (engine_rdo_ready[2]),
    .rdo_valid   (engine_rdo_valid[2]),
    .rdo_last    (engine_rdo_last[2]),
    .rdo_data    (engine_rdo_data[2]),
    .rdo_seq     (engine_rdo_seq[2]),
    .cfg_valid   (engine_cfg_valid[2]),
    .cfg_write   (engine_cfg_write[2]),
    .cfg_addr    (engine_cfg_addr[2]),
    .cfg_wdata   (engine_cfg_wdata[2]),
    .cfg_done    (engine_cfg_done[2]),
    .cfg_refused (engine_cfg_refused[2]),
    .cfg_rdata   (engine_cfg_rdata[2]),
    .sts_overrun (engine_sts_overrun[2]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine3 (
    .clk         (clk),
    .rst_n       (engine_rst_n[3]),
    .smp_valid   (engine_smp_valid[3]),
    .smp_frame   (engine_smp_frame[3]),
    .smp_integ   (engine_smp_integ[3]),
    .smp_data    (engine_smp_data[3]),
    .cfg_unity   (engine_cfg_unity[3]),
    .rdo_pending (engine_rdo_pending[3]),
    .rdo_ready   (engine_rdo_ready[3]),
    .rdo_valid   (engine_rdo_valid[3]),
    .rdo_last    (engine_rdo_last[3]),
    .rdo_data    (engine_rdo_data[3]),
    .rdo_seq     (engine_rdo_seq[3]),
    .cfg_valid   (engine_cfg_valid[3]),
    .cfg_write   (engine_cfg_write[3]),
    .cfg_addr    (engine_cfg_addr[3]),
    .cfg_wdata   (engine_cfg_wdata[3]),
    .cfg_done    (engine_cfg_done[3]),
    .cfg_refused (engine_cfg_refused[3]),
    .cfg_rdata   (engine_cfg_rdata[3]),
    .sts_overrun (engine_sts_overrun[3]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine4 (
    .clk         (clk),
    .rst_n       (engine_rst_n[4]),
    .smp_valid   (engine_smp_valid[4]),
    .smp_frame   (engine_smp_frame[4]),
    .smp_integ   (engine_smp_integ[4]),
    .smp_data    (engine_smp_data[4]),
    .cfg_unity   (engine_cfg_unity[4]),
    .rdo_pending (engine_rdo_pending[4]),
    .rdo_ready   (engine_rdo_ready[4]),
    .rdo_valid   (engine_rdo_valid[4]),
    .rdo_last    (engine_rdo_last[4]),
    .rdo_data    (engine_rdo_data[4]),
    .rdo_seq     (engine_rdo_seq[4]),
    .cfg_valid   (engine_cfg_valid[4]),
    .cfg_write   (engine_cfg_write[4]),
    .cfg_addr    (engine_cfg_addr[4]),
    .cfg_wdata   (engine_cfg_wdata[4]),
    .cfg_done    (engine_cfg_done[4]),
    .cfg_refused (engine_cfg_refused[4]),
    .cfg_rdata   (engine_cfg_rdata[4]),
    .sts_overrun (engine_sts_overrun[4]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine5 (
    .clk         (clk),
    .rst_n       (engine_rst_n[5]),
    .smp_valid   (engine_smp_valid[5]),
    .smp_frame   (engine_smp_frame[5]),
    .smp_integ   (engine_smp_integ[5]),
    .smp_data    (engine_smp_data[5]),
    .cfg_unity   (engine_cfg_unity[5]),
    .rdo_pending (engine_rdo_pending[5]),
    .rdo_ready   (engine_rdo_ready[5]),
    .rdo_valid   (engine_rdo_valid[5]),
    .rdo_last    (engine_rdo_last[5]),
    .rdo_data    (engine_rdo_data[5]),
    .rdo_seq     (engine_rdo_seq[5]),
    .cfg_valid   (engine_cfg_valid[5]),
    .cfg_write   (engine_cfg_write[5]),
    .cfg_addr    (engine_cfg_addr[5]),
    .cfg_wdata   (engine_cfg_wdata[5]),
    .cfg_done    (engine_cfg_done[5]),
    .cfg_refused (engine_cfg_refused[5]),
    .cfg_rdata   (engine_cfg_rdata[5]),
    .sts_overrun (engine_sts_overrun[5]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine6 (
    .clk         (clk),
    .rst_n       (engine_rst_n[6]),
    .smp_valid   (engine_smp_valid[6]),
    .smp_frame   (engine_smp_frame[6]),
    .smp_integ   (engine_smp_integ[6]),
    .smp_data    (engine_smp_data[6]),
    .cfg_unity   (engine_cfg_unity[6]),
    .rdo_pending (engine_rdo_pending[6]),
    .rdo_ready   (engine_rdo_ready[6]),
    .rdo_valid   (engine_rdo_valid[6]),
    .rdo_last    (engine_rdo_last[6]),
    .rdo_data    (engine_rdo_data[6]),
    .rdo_seq     (engine_rdo_seq[6]),
    .cfg_valid   (engine_cfg_valid[6]),
    .cfg_write   (engine_cfg_write[6]),
    .cfg_addr    (engine_cfg_addr[6]),
    .cfg_wdata   (engine_cfg_wdata[6]),
    .cfg_done    (engine_cfg_done[6]),
    .cfg_refused (engine_cfg_refused[6]),
    .cfg_rdata   (engine_cfg_rdata[6]),
    .sts_overrun (engine_sts_overrun[6]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  zoom_engine u_engine7 (
    .clk         (clk),
    .rst_n       (engine_rst_n[7]),
    .smp_valid   (engine_smp_valid[7]),
    .smp_frame   (engine_smp_frame[7]),
    .smp_integ   (engine_smp_integ[7]),
    .smp_data    (engine_smp_data[7]),
    .cfg_unity   (engine_cfg_unity[7]),
    .rdo_pending (engine_rdo_pending[7]),
    .rdo_ready   (engine_rdo_ready[7]),
    .rdo_valid   (engine_rdo_valid[7]),
    .rdo_last    (engine_rdo_last[7]),
    .rdo_data    (engine_rdo_data[7]),
    .rdo_seq     (engine_rdo_seq[7]),
    .cfg_valid   (engine_cfg_valid[7]),
    .cfg_write   (engine_cfg_write[7]),
    .cfg_addr    (engine_cfg_addr[7]),
    .cfg_wdata   (engine_cfg_wdata[7]),
    .cfg_done    (engine_cfg_done[7]),
    .cfg_refused (engine_cfg_refused[7]),
    .cfg_rdata   (engine_cfg_rdata[7]),
    .sts_overrun (engine_sts_overrun[7]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  // COLLECTOR
  collector u_collector (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .rdo_pending   (station_rdo_pending),
    .rdo_valid     (station_rdo_valid),
    .rdo_last      ({column_rdo_last[4], column_rdo_last[0]}),
    .rdo_data      ({column_rdo_data[4], column_rdo_data[0]}),
    .rdo_seq       ({column_rdo_seq[4], column_rdo_seq[0]}),
    .rdo_ready     (collector_rdo_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser)
  );

  // AHB-LITE SLAVE
  logic        register_write;
  logic [2:0]  register_index;
  logic [2:0]  read_index;
  logic [31:0] read_data;
  logic        commit_perform;
  logic        commit_in_flight;
  logic        core_in_reset_sync;
  logic        gain_address;
  logic        gain_start;
  logic        gain_abandon;
  logic        gain_complete;
  logic        gain_refused;
  logic        gain_write;
  logic [31:0] gain_rdata;

  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .hwrite           (hwrite),
    .hready           (hready),
    .haddr            (haddr),
    .htrans           (htrans),
    .hsize            (hsize),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .register_write   (register_write),
    .register_index   (register_index),
    .read_index       (read_index),
    .read_data        (read_data),
    .commit_perform   (commit_perform),
    .commit_in_flight (commit_in_flight),
    .core_in_reset    (core_in_reset_sync),
    .gain_address     (gain_address),
    .gain_start       (gain_start),
    .gain_abandon     (gain_abandon),
    .gain_complete    (gain_complete),
    .gain_refused     (gain_refused),
    .gain_write       (gain_write),
    .gain_rdata       (gain_rdata)
  );

  // REGISTER FILE
  logic [31:0] committed_chan;
  logic [31:0] committed_shift;
  logic [15:0] committed_integ;
  logic [7:0]  committed_unity;
  logic [3:0]  committed_tag;
  logic        applied_event;
  logic [7:0]  applied_seq_held;
  logic [3:0]  applied_tag_held;
  logic [7:0]  overrun_events;
  logic        settings_settled;
  logic        settings_reset_owed;
  logic        settings_reset_load;
  logic        settings_send;

  register_file u_register_file (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .register_write   (register_write),
    .register_index   (register_index),
    .hwdata           (hwdata),
    .read_index       (read_index),
    .read_data        (read_data),
    .commit_perform   (commit_perform),
    .commit_in_flight (commit_in_flight),
    .settled          (settings_settled),
    .reset_owed       (settings_reset_owed),
    .reset_load       (settings_reset_load),
    .send             (settings_send),
    .committed_chan   (committed_chan),
    .committed_shift  (committed_shift),
    .committed_integ  (committed_integ),
    .committed_unity  (committed_unity),
    .committed_tag    (committed_tag),
    .applied_event    (applied_event),
    .core_applied_seq (applied_seq_held),
    .core_applied_tag (applied_tag_held),
    .overrun_events   (overrun_events),
    .core_in_reset    (core_in_reset_sync)
  );

  // SETTINGS CROSSING
  logic settings_request;
  logic settings_acknowledge;
  logic applied_toggle;

  settings_crossing_fabric u_settings_fabric (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .commit_perform      (commit_perform),
    .core_in_reset       (core_in_reset_sync),
    .request             (settings_request),
    .in_flight           (commit_in_flight),
    .core_acknowledge    (settings_acknowledge),
    .core_applied_toggle (applied_toggle),
    .applied_event       (applied_event),
    .settled             (settings_settled),
    .reset_owed          (settings_reset_owed),
    .reset_load          (settings_reset_load),
    .send                (settings_send)
  );

  settings_crossing_core u_settings_core (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .fabric_request   (settings_request),
    .fabric_chan      (committed_chan),
    .fabric_shift     (committed_shift),
    .fabric_integ     (committed_integ),
    .fabric_unity     (committed_unity),
    .fabric_tag       (committed_tag),
    .acknowledge      (settings_acknowledge),
    .set_store        (set_store),
    .set_chan         (set_chan),
    .set_shift        (set_shift),
    .set_integ        (set_integ),
    .set_unity        (set_unity),
    .set_tag          (set_tag),
    .applied_pulse    (applied_pulse),
    .applied_seq      (applied_seq),
    .applied_tag      (applied_tag),
    .applied_toggle   (applied_toggle),
    .applied_seq_held (applied_seq_held),
    .applied_tag_held (applied_tag_held)
  );

  // GAIN ACCESS CROSSING
  logic        gain_request;
  logic [2:0]  gain_engine;
  logic [7:0]  gain_word;
  logic [31:0] gain_wdata;
  logic        gain_acknowledge;
  logic        router_refused;
  logic [31:0] router_rdata;

  gain_access_fabric u_gain_fabric (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .gain_address     (gain_address),
    .haddr            (haddr[12:2]),
    .hwrite           (hwrite),
    .gain_start       (gain_start),
    .hwdata           (hwdata),
    .gain_abandon     (gain_abandon),
    .gain_complete    (gain_complete),
    .gain_refused     (gain_refused),
    .gain_write       (gain_write),
    .gain_rdata       (gain_rdata),
    .request          (gain_request),
    .engine           (gain_engine),
    .word             (gain_word),
    .wdata            (gain_wdata),
    .core_acknowledge (gain_acknowledge),
    .core_refused     (router_refused),
    .core_rdata       (router_rdata)
  );

  gain_access_core u_gain_core (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .fabric_request (gain_request),
    .fabric_engine  (gain_engine),
    .fabric_word    (gain_word),
    .fabric_write   (gain_write),
    .fabric_wdata   (gain_wdata),
    .acknowledge    (gain_acknowledge),
    .refused        (router_refused),
    .rdata          (router_rdata),
    .cfg_valid      (router_cfg_valid),
    .cfg_write      (router_cfg_write),
    .cfg_addr       (router_cfg_addr),
    .cfg_wdata      (router_cfg_wdata),
    .cfg_done       (station_cfg_done),
    .cfg_refused    (station_cfg_refused),
    .cfg_rdata      ({column_cfg_rdata[4], column_cfg_rdata[0]})
  );

  // STATUS CROSSING
  status_crossing u_status_crossing (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .sts_overrun        (station_sts_overrun),
    .core_in_reset      (core_in_reset),
    .hclk               (hclk),
    .core_in_reset_sync (core_in_reset_sync),
    .overrun_events     (overrun_events)
  );

endmodule
