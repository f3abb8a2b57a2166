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

  logic [WIDTH-1:0] level [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : first_level
    assign level[0][i] = rows[i];
  end

  // FULL ADDER LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : reduce
    localparam int COUNT = rows_after(ROWS, l);
    localparam int ADDERS = COUNT / 3;

    for (genvar k = 0; k < ADDERS; k++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[l][3*k];
      assign b = level[l][3*k+1];
      assign c = level[l][3*k+2];
      assign level[l+1][2*k] = a ^ b ^ c;
      assign level[l+1][2*k+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < COUNT % 3; k++) begin : pass
      assign level[l+1][2*ADDERS+k] = level[l][3*ADDERS+k];
    end

    for (genvar k = 2 * ADDERS + COUNT % 3; k < ROWS; k++) begin : unused
      assign level[l+1][k] = '0;
    end
  end

  assign sum = level[LEVELS][0];
  assign carry = level[LEVELS][1];

endmodule
