// Buffer of gained beats waiting for their launch.
module readout_buffer #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        data_clk,           // gated clock of the entries
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_last,
  input  logic        read,
  output logic        filled,              // at least one beat waits
  output logic [63:0] head_data,
  output logic        head_last
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             entry_data [DEPTH];
  logic                    entry_last [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  // ENTRIES
  always_ff @(posedge data_clk) begin
    if (write) begin
      entry_data[write_pointer] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry_last[write_pointer] <= write_last;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(read);
    end
  end

  assign filled = count != '0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];

endmodule
