// Carry-save row compressor

module csa_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int i = 0; i < levels; i++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Levels down to two rows
  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar lv = 0; lv <= LEVELS; lv++) begin : g_level
    localparam int COUNT = rows_after(lv);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (lv == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(lv - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // Add each group of three rows
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[lv-1].row[3*g];
        assign b = g_level[lv-1].row[3*g+1];
        assign c = g_level[lv-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      // Pass the rest down
      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_rest
        assign row[2*GROUPS+r-3*GROUPS] = g_level[lv-1].row[r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
