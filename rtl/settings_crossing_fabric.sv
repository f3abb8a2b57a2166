// Fabric side of the settings crossing: request, acknowledge and the applied toggle.
module settings_crossing_fabric (
  input  logic hclk,
  input  logic hresetn,
  input  logic commit_perform,
  input  logic core_in_reset,      // synchronized flag
  output logic request,
  output logic in_flight,          // after the current edge
  input  logic core_acknowledge,
  input  logic core_applied_toggle,
  output logic applied_event,
  output logic settled,            // no set can still be taken
  output logic reset_owed,         // the committed copy still owes the reset set
  output logic reset_load,         // load the reset set at this edge
  output logic send                // the request rises at this edge
);

  logic acknowledge;
  logic applied_toggle;
  logic applied_delayed;
  logic applied_previous;
  logic request_delayed;
  logic send_owed;
  logic request_next;
  logic send_owed_next;

  // SYNCHRONIZERS
  // No reset, so that right after hresetn they show the core's present levels.
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  sync_2ff u_applied_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_applied_toggle),
    .q     (applied_toggle)
  );

  // APPLIED TOGGLE
  // The change is taken one cycle after the synchronizer shows it, by which time the flag of a
  // core reset that cleared the toggle is visible, so that change is dropped.
  always_ff @(posedge hclk) begin
    applied_delayed <= applied_toggle;
    applied_previous <= applied_delayed;
  end

  assign applied_event = (applied_delayed != applied_previous) && !core_in_reset;

  // SETTLING
  // The core takes a set until its synchronizer shows the request low, up to about 4.5 ns after the
  // edge that lowers it, and after hresetn it may take one whose acknowledge never shows here. The
  // committed copy therefore changes only once the request has been low for two cycles and the
  // acknowledge is low. request_delayed keeps no reset, so that hresetn cannot shorten the wait.
  always_ff @(posedge hclk) begin
    request_delayed <= request;
  end

  assign settled = !request && !request_delayed && !acknowledge;

  // RESET SET
  // hresetn owes the reset set to the committed copy, which takes it after the release once
  // settled. The send waits for the load.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_owed <= 1'b1;
    end else if (settled) begin
      reset_owed <= 1'b0;
    end
  end

  assign reset_load = reset_owed && hresetn && settled;

  // HANDSHAKE
  // A commit or the reset load leaves the set owed for one cycle before the request rises, so the
  // committed copy is stable a full cycle ahead of the request. A core reset abandons the request
  // and owes the set again, and so does hresetn through the reset value of send_owed.
  always_comb begin
    request_next = request;
    send_owed_next = send_owed;
    if (commit_perform) begin
      send_owed_next = 1'b1;
    end
    if (request && acknowledge) begin
      request_next = 1'b0;
    end
    if (send_owed && !reset_owed && !request && !acknowledge && !core_in_reset) begin
      request_next = 1'b1;
      send_owed_next = 1'b0;
    end
    if (core_in_reset) begin
      request_next = 1'b0;
      send_owed_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      send_owed <= 1'b1;
    end else begin
      request <= request_next;
      send_owed <= send_owed_next;
    end
  end

  assign in_flight = request_next || send_owed_next || acknowledge;
  assign send = hresetn && request_next && !request;

endmodule
