// Reduction of many rows to a sum and a carry row with full adders only.
module integrator_carry_save #(
  parameter int ROWS = 16,
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(int count, int levels);
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // FULL ADDER LEVELS
  // Each level has its own row array. A single array for all levels looks to Verilator like a
  // combinational loop, and the simulation then runs many times slower.
  for (genvar l = 0; l < LEVELS; l++) begin : reduce
    localparam int COUNT = rows_after(ROWS, l);
    localparam int ADDERS = COUNT / 3;

    logic [WIDTH-1:0] source [COUNT];
    logic [WIDTH-1:0] result [2*ADDERS+COUNT%3];

    if (l == 0) begin : first_level
      assign source = rows;
    end else begin : later_level
      assign source = reduce[l-1].result;
    end

    for (genvar k = 0; k < ADDERS; k++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = source[3*k];
      assign b = source[3*k+1];
      assign c = source[3*k+2];
      assign result[2*k] = a ^ b ^ c;
      assign result[2*k+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < COUNT % 3; k++) begin : pass
      assign result[2*ADDERS+k] = source[3*ADDERS+k];
    end
  end

  assign sum = reduce[LEVELS-1].result[0];
  assign carry = reduce[LEVELS-1].result[1];

endmodule
