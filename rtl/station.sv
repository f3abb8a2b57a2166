// Spine station: one register each way between the top and one engine, and its column's read buses.
module station (
  input  logic        clk,

  // reset
  input  logic        reset_n_in,
  output logic        engine_reset_n,

  // toward the engine
  input  logic        smp_valid_in,
  input  logic        smp_frame_in,
  input  logic        smp_integ_in,
  input  logic [15:0] smp_data_in,
  input  logic        cfg_unity_in,
  input  logic        rdo_ready_in,
  input  logic        cfg_valid_in,
  input  logic        cfg_write_in,
  input  logic [7:0]  cfg_addr_in,
  input  logic [31:0] cfg_wdata_in,
  output logic        smp_valid_out,
  output logic        smp_frame_out,
  output logic        smp_integ_out,
  output logic [15:0] smp_data_out,
  output logic        cfg_unity_out,
  output logic        rdo_ready_out,
  output logic        cfg_valid_out,
  output logic        cfg_write_out,
  output logic [7:0]  cfg_addr_out,
  output logic [31:0] cfg_wdata_out,

  // from the engine
  input  logic        rdo_pending_in,
  input  logic        rdo_valid_in,
  input  logic        rdo_last_in,
  input  logic [63:0] rdo_data_in,
  input  logic [7:0]  rdo_seq_in,
  input  logic        cfg_done_in,
  input  logic        cfg_refused_in,
  input  logic [31:0] cfg_rdata_in,
  input  logic        sts_overrun_in,
  output logic        rdo_pending_out,
  output logic        rdo_valid_out,
  output logic        cfg_done_out,
  output logic        cfg_refused_out,
  output logic        sts_overrun_out,

  // column buses, from the station above and toward the south band
  input  logic        column_rdo_last_in,
  input  logic [63:0] column_rdo_data_in,
  input  logic [7:0]  column_rdo_seq_in,
  input  logic [31:0] column_cfg_rdata_in,
  output logic        column_rdo_last_out,
  output logic [63:0] column_rdo_data_out,
  output logic [7:0]  column_rdo_seq_out,
  output logic [31:0] column_cfg_rdata_out
);

  // The data registers have no reset: a reset of the minimum length flushes them with the reset
  // values of the logic on either side before any engine or top register leaves reset.

  // RESET STAGE
  always_ff @(posedge clk) begin
    engine_reset_n <= reset_n_in;
  end

  // TOWARD THE ENGINE
  always_ff @(posedge clk) begin
    smp_valid_out <= smp_valid_in;
    smp_frame_out <= smp_frame_in;
    smp_integ_out <= smp_integ_in;
    smp_data_out <= smp_data_in;
    cfg_unity_out <= cfg_unity_in;
    rdo_ready_out <= rdo_ready_in;
    cfg_valid_out <= cfg_valid_in;
    cfg_write_out <= cfg_write_in;
    cfg_addr_out <= cfg_addr_in;
    cfg_wdata_out <= cfg_wdata_in;
  end

  // FROM THE ENGINE
  logic        rdo_last;
  logic [63:0] rdo_data;
  logic [7:0]  rdo_seq;
  logic [31:0] cfg_rdata;

  always_ff @(posedge clk) begin
    rdo_pending_out <= rdo_pending_in;
    rdo_valid_out <= rdo_valid_in;
    rdo_last <= rdo_last_in;
    rdo_data <= rdo_data_in;
    rdo_seq <= rdo_seq_in;
    cfg_done_out <= cfg_done_in;
    cfg_refused_out <= cfg_refused_in;
    cfg_rdata <= cfg_rdata_in;
    sts_overrun_out <= sts_overrun_in;
  end

  // COLUMN BUSES
  // The collector serves one engine at a time and one configuration access is outstanding at
  // most, so each station ORs its masked values into the bus of its column. The merge stays
  // after the register, so the register keeps its place beside the engine's pin.
  assign column_rdo_last_out = column_rdo_last_in | (rdo_last & rdo_valid_out);
  assign column_rdo_data_out = column_rdo_data_in | (rdo_data & {64{rdo_valid_out}});
  assign column_rdo_seq_out = column_rdo_seq_in | (rdo_seq & {8{rdo_valid_out}});
  assign column_cfg_rdata_out = column_cfg_rdata_in | (cfg_rdata & {32{cfg_done_out}});

endmodule
