// Carry-save compressor

module huambo_engine_compressor #(
  parameter int ROWS = 8,
  parameter int KEEP = 2,
  parameter int WIDTH = 48
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [KEEP-1:0][WIDTH-1:0] rows_out
);

  // Count the rows left after each level of full adders
  function automatic int rows_after(int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      if (rows > KEEP)
        rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > KEEP)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  // Reduce three rows to two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = 2 * GROUPS + COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    if (NEXT < ROWS) begin : g_unused
      assign level_rows[level+1][ROWS-1:NEXT] = '0;
    end
  end

  // Hand on the remaining rows
  for (genvar row = 0; row < KEEP; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_row
      assign rows_out[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
