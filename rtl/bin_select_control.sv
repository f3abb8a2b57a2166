// Settings, frame and integration counting of the bin select, once per transform.
module bin_select_control #(
  parameter int DECISIONS_SKIPPED = 2      // decision slots that pass before transform 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decide,              // the next transform's capture starts in 2 cycles
  input  logic        set_store,
  input  logic [31:0] set_chan,
  input  logic [31:0] set_shift,
  input  logic [15:0] set_integ,
  input  logic [7:0]  set_unity,
  input  logic [3:0]  set_tag,
  output logic [31:0] applied_chan,
  output logic [31:0] applied_shift,
  output logic        tag_valid,           // tags of the transform whose frame 2m is emitted next
  output logic        tag_frame,
  output logic        tag_integ,
  output logic        tag_applied,
  output logic [7:0]  tag_unity,
  output logic [3:0]  tag_set_tag          // tag of the set applied at that transform
);

  localparam int SWEEPS = bagworm_pkg::FFT_LENGTH / 2;   // transforms per engine frame

  logic [1:0]                 warmup;
  logic                       running;
  logic [$clog2(SWEEPS)-1:0]  sweep_count;
  logic [15:0]                frame_count;
  logic [15:0]                applied_integ;
  logic [7:0]                 applied_unity;
  logic                       pending_valid;
  logic [31:0]                pending_chan;
  logic [31:0]                pending_shift;
  logic [15:0]                pending_integ;
  logic [7:0]                 pending_unity;
  logic [3:0]                 pending_tag;
  logic                       first_frame;
  logic                       first_integ;
  logic                       apply;
  logic                       early_valid;     // tags one transform ahead
  logic                       early_frame;
  logic                       early_integ;
  logic                       early_applied;
  logic [7:0]                 early_unity;
  logic [3:0]                 early_set_tag;

  // START
  assign running = (warmup == 2'(DECISIONS_SKIPPED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warmup <= 2'd0;
    end else if (decide && !running) begin
      warmup <= warmup + 2'd1;
    end
  end

  // PENDING SET
  always_ff @(posedge clk) begin
    if (set_store) begin
      pending_chan <= set_chan;
      pending_shift <= set_shift;
      pending_integ <= set_integ;
      pending_unity <= set_unity;
      pending_tag <= set_tag;
    end
  end

  // A set stored at the decision edge itself waits for the next integration.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (set_store) begin
      pending_valid <= 1'b1;
    end else if (decide && running && apply) begin
      pending_valid <= 1'b0;
    end
  end

  // APPLIED SET
  assign first_frame = (sweep_count == '0);
  assign first_integ = first_frame && (frame_count == 16'd0);
  assign apply = first_integ && pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied_chan <= 32'h76543210;
      applied_shift <= 32'h44444444;
      applied_integ <= 16'd0;
      applied_unity <= 8'hFF;
    end else if (decide && running && apply) begin
      applied_chan <= pending_chan;
      applied_shift <= pending_shift;
      applied_integ <= pending_integ;
      applied_unity <= pending_unity;
    end
  end

  // FRAME AND INTEGRATION COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      frame_count <= 16'd0;
    end else if (decide && running) begin
      sweep_count <= sweep_count + 1'b1;
      if (sweep_count == $clog2(SWEEPS)'(SWEEPS - 1)) begin
        if (frame_count == applied_integ) begin
          frame_count <= 16'd0;
        end else begin
          frame_count <= frame_count + 16'd1;
        end
      end
    end
  end

  // TAGS
  // A transform's frame 2m leaves the bin select between the next two decisions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else if (decide) begin
      early_valid <= running;
      tag_valid <= early_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      early_frame <= first_frame;
      early_integ <= first_integ;
      early_applied <= apply;
      early_unity <= apply ? pending_unity : applied_unity;
      early_set_tag <= pending_tag;
      tag_frame <= early_frame;
      tag_integ <= early_integ;
      tag_applied <= early_applied;
      tag_unity <= early_unity;
      tag_set_tag <= early_set_tag;
    end
  end

endmodule
