// Core-in-reset flag and per-engine overrun toggles from clk to hclk.
module status_crossing (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] sts_overrun,       // one-cycle pulses, through the stations
  input  logic       core_in_reset,     // core register
  input  logic       hclk,
  output logic       core_in_reset_sync,
  output logic [7:0] overrun_events
);

  logic [7:0] overrun_toggle;
  logic [7:0] overrun_sync;
  logic [7:0] overrun_delayed;
  logic [7:0] overrun_previous;

  // CORE TOGGLES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overrun_toggle <= '0;
    end else begin
      overrun_toggle <= overrun_toggle ^ sts_overrun;
    end
  end

  // SYNCHRONIZERS
  // No reset: after hresetn they show the core's present levels, so no change is seen that did
  // not happen.
  sync_2ff u_core_in_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

  for (genvar e = 0; e < 8; e++) begin : g_overrun
    sync_2ff u_overrun_sync (
      .clk   (hclk),
      .rst_n (1'b1),
      .d     (overrun_toggle[e]),
      .q     (overrun_sync[e])
    );
  end

  // CHANGE DETECTION
  // One cycle behind the synchronizers, so the flag of a core reset that cleared a toggle is
  // visible before that change is.
  always_ff @(posedge hclk) begin
    overrun_delayed <= overrun_sync;
    overrun_previous <= overrun_delayed;
  end

  assign overrun_events = (overrun_delayed ^ overrun_previous) & {8{!core_in_reset_sync}};

endmodule
