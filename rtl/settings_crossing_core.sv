// Core side of the settings crossing: set store, acknowledge and the applied toggle.
module settings_crossing_core (
  input  logic        clk,
  input  logic        reset_n,

  // from the fabric side
  input  logic        fabric_request,
  input  logic [31:0] fabric_chan,
  input  logic [31:0] fabric_shift,
  input  logic [15:0] fabric_integ,
  input  logic [7:0]  fabric_unity,
  input  logic [3:0]  fabric_tag,
  output logic        acknowledge,

  // channelizer
  output logic        set_store,
  output logic [31:0] set_chan,
  output logic [31:0] set_shift,
  output logic [15:0] set_integ,
  output logic [7:0]  set_unity,
  output logic [3:0]  set_tag,
  input  logic        applied_pulse,
  input  logic [7:0]  applied_seq,
  input  logic [3:0]  applied_tag,

  // to the fabric side
  output logic        applied_toggle,
  output logic [7:0]  applied_seq_held,
  output logic [3:0]  applied_tag_held
);

  logic request;
  logic armed;
  logic take;

  // REQUEST
  // No reset on the synchronizer: after a core reset it shows the request's true level, and a
  // request is taken only after it has been seen low.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_request),
    .q     (request)
  );

  assign take = request && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      set_store <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      acknowledge <= request && armed;
      set_store <= take;
    end
  end

  // SET CAPTURE
  // The held registers keep no reset, so a core reset never changes data that the other side
  // may still be taking.
  always_ff @(posedge clk) begin
    if (take) begin
      set_chan <= fabric_chan;
      set_shift <= fabric_shift;
      set_integ <= fabric_integ;
      set_unity <= fabric_unity;
      set_tag <= fabric_tag;
    end
  end

  // APPLIED RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      applied_toggle <= 1'b0;
    end else if (applied_pulse) begin
      applied_toggle <= !applied_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (applied_pulse) begin
      applied_seq_held <= applied_seq;
      applied_tag_held <= applied_tag;
    end
  end

  // CHECKS
  // The set must not change while the request, either synchronizer stage or the last capture edge
  // may still see it high, since a capture can then take a mixture of two sets. request_first
  // copies the synchronizer's first stage, and the checks start after the first reset.
  logic        checks_armed = 1'b0;
  logic        request_first;
  logic [91:0] set_previous;
  logic [91:0] set_now;

  assign set_now = {fabric_chan, fabric_shift, fabric_integ, fabric_unity, fabric_tag};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
    request_first <= fabric_request;
    set_previous <= set_now;
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed && (fabric_request || request_first || request)) begin
      assert (set_now == set_previous)
        else $error("committed set changed while the settings request or its synchronizer was high");
    end
  end

endmodule
