// Fabric-side registers: shadow set, committed set, APPLIED, OVERRUN and STATUS.
module register_file (
  input  logic        hclk,
  input  logic        hresetn,

  // bus side
  input  logic        register_write,
  input  logic [2:0]  register_index,
  input  logic [31:0] hwdata,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  input  logic        commit_perform,
  input  logic        commit_in_flight,
  input  logic        settled,
  input  logic        reset_owed,
  input  logic        reset_load,
  input  logic        send,

  // committed set, held while the settings request is high
  output logic [31:0] committed_chan,
  output logic [31:0] committed_shift,
  output logic [15:0] committed_integ,
  output logic [7:0]  committed_unity,
  output logic [3:0]  committed_tag,

  // status from the core
  input  logic        applied_event,
  input  logic [7:0]  core_applied_seq,
  input  logic [3:0]  core_applied_tag,
  input  logic [7:0]  overrun_events,
  input  logic        core_in_reset
);

  localparam logic [31:0] CHAN_RESET = 32'h7654_3210;
  localparam logic [31:0] SHIFT_RESET = 32'h4444_4444;
  localparam logic [15:0] INTEG_RESET = 16'h0000;
  localparam logic [7:0]  UNITY_RESET = 8'hFF;

  logic [31:0] shadow_chan;
  logic [31:0] shadow_shift;
  logic [15:0] shadow_integ;
  logic [7:0]  shadow_unity;
  logic [7:0]  applied_seq;
  logic        applied_pending;
  logic [7:0]  overrun;
  logic        tag_sent;

  // NEXT VALUES
  // Reads return the value after the current edge, so a read that directly follows a write or a
  // commit sees its effect.
  logic [31:0] shadow_chan_next;
  logic [31:0] shadow_shift_next;
  logic [15:0] shadow_integ_next;
  logic [7:0]  shadow_unity_next;
  logic [7:0]  applied_seq_next;
  logic        applied_pending_next;
  logic [7:0]  overrun_next;
  logic [7:0]  overrun_clear;

  always_comb begin
    shadow_chan_next = shadow_chan;
    shadow_shift_next = shadow_shift;
    shadow_integ_next = shadow_integ;
    shadow_unity_next = shadow_unity;
    overrun_clear = '0;
    if (register_write) begin
      case (register_index)
        3'd0: shadow_chan_next = hwdata;
        3'd1: shadow_shift_next = hwdata;
        3'd2: shadow_integ_next = hwdata[15:0];
        3'd3: shadow_unity_next = hwdata[7:0];
        3'd6: overrun_clear = hwdata[7:0];
        default: ;
      endcase
    end
    overrun_next = (overrun & ~overrun_clear) | overrun_events;
  end

  // A commit, the core-in-reset flag and hresetn set the pending bit. An applied set clears it only
  // when it carries the tag of the set sent last, because a set stored before may still be applied
  // meanwhile. Until the reset set is loaded after hresetn, the tag is still the one from before.
  always_comb begin
    applied_seq_next = applied_seq;
    applied_pending_next = applied_pending;
    if (applied_event) begin
      applied_seq_next = core_applied_seq;
    end
    if (applied_event && (core_applied_tag == committed_tag) && !reset_owed) begin
      applied_pending_next = 1'b0;
    end
    if (commit_perform || core_in_reset) begin
      applied_pending_next = 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_chan <= CHAN_RESET;
      shadow_shift <= SHIFT_RESET;
      shadow_integ <= INTEG_RESET;
      shadow_unity <= UNITY_RESET;
      applied_seq <= '0;
      applied_pending <= 1'b1;
      overrun <= '0;
    end else begin
      shadow_chan <= shadow_chan_next;
      shadow_shift <= shadow_shift_next;
      shadow_integ <= shadow_integ_next;
      shadow_unity <= shadow_unity_next;
      applied_seq <= applied_seq_next;
      applied_pending <= applied_pending_next;
      overrun <= overrun_next;
    end
  end

  // COMMITTED SET
  // hresetn reaches the committed copy only through the reset load, once no set can still be taken.
  // A load gives the copy a new tag only once the old tag has gone out with a request. Loads that
  // send nothing then cannot bring the tag round to that of a set still pending in the core, and a
  // wrap takes 16 sends, far more than fit in the time an applied event takes to arrive. While the
  // core is in reset nothing is pending there, and the tag restarts at 0, which also gives it and
  // tag_sent a known value from power-up.
  always_ff @(posedge hclk) begin
    if (reset_load) begin
      committed_chan <= CHAN_RESET;
      committed_shift <= SHIFT_RESET;
      committed_integ <= INTEG_RESET;
      committed_unity <= UNITY_RESET;
      committed_tag <= committed_tag + 4'(tag_sent);
      tag_sent <= 1'b0;
    end else if (commit_perform && hresetn) begin
      committed_chan <= shadow_chan;
      committed_shift <= shadow_shift;
      committed_integ <= shadow_integ;
      committed_unity <= shadow_unity;
      committed_tag <= committed_tag + 4'(tag_sent);
      tag_sent <= 1'b0;
    end else if (send) begin
      tag_sent <= 1'b1;
    end
    if (core_in_reset && settled) begin
      committed_tag <= 4'd0;
      tag_sent <= 1'b0;
    end
  end

  // CHECKS
  // The copy is loaded only while no request is due, so a load never meets a send.
  always_ff @(posedge hclk) begin
    if (hresetn && send) begin
      assert (!reset_load && !commit_perform)
        else $error("committed set loaded at the edge that raises the settings request");
    end
  end

  // READ DATA
  always_comb begin
    case (read_index)
      3'd0: read_data = shadow_chan_next;
      3'd1: read_data = shadow_shift_next;
      3'd2: read_data = {16'd0, shadow_integ_next};
      3'd3: read_data = {24'd0, shadow_unity_next};
      3'd4: read_data = {31'd0, commit_in_flight};
      3'd5: read_data = {23'd0, applied_pending_next, applied_seq_next};
      3'd6: read_data = {24'd0, overrun_next};
      default: read_data = {31'd0, core_in_reset};
    endcase
  end

endmodule
