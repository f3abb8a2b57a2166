// Transform write stage: collects butterfly results into words for the ping-pong SRAMs.
module fft_write_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [1:0]         in_index,
  input  logic signed [15:0] sum_re,
  input  logic signed [15:0] sum_im,
  input  logic signed [15:0] difference_re,
  input  logic signed [15:0] difference_im,
  input  logic               wide,              // distance of 4 or more
  input  logic               pair_two,          // distance of 2
  output logic               write_upper,       // wdata takes the upper word at this edge
  output logic               write_lower,
  output logic               write_word,        // one word holds both halves
  output logic [127:0]       wdata,
  output logic               busy
);

  logic [31:0] top;
  logic [31:0] bottom;
  logic [31:0] upper [3];
  logic [31:0] lower [4];
  logic        pending;

  assign top = {sum_im, sum_re};
  assign bottom = {difference_im, difference_re};

  assign write_upper = in_valid && wide && in_index == 2'd3;
  assign write_word = in_valid && !wide && in_index[0];
  assign write_lower = pending;
  assign busy = pending;

  // COLLECT
  always_ff @(posedge clk) begin
    if (in_valid && in_index == 2'd0) begin
      upper[0] <= top;
      lower[0] <= bottom;
    end
    if (in_valid && wide && in_index == 2'd1) begin
      upper[1] <= top;
      lower[1] <= bottom;
    end
    if (in_valid && wide && in_index == 2'd2) begin
      upper[2] <= top;
      lower[2] <= bottom;
    end
    if (write_upper) begin
      lower[3] <= bottom;
    end
  end

  // WRITE WORD
  // The lower word goes out one cycle after the upper, while the next group fills element 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= write_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (write_upper) begin
      wdata <= {top, upper[2], upper[1], upper[0]};
    end else if (pending) begin
      wdata <= {lower[3], lower[2], lower[1], lower[0]};
    end else if (write_word && pair_two) begin
      wdata <= {bottom, lower[0], top, upper[0]};
    end else if (write_word) begin
      wdata <= {bottom, top, lower[0], upper[0]};
    end
  end

endmodule
