// Sum of Booth products in carry-save form
module huambo_input_product_tree #(
  parameter int A_WIDTH = 17,
  parameter int DIGITS  = 8,
  parameter int TERMS   = 2,
  localparam int WIDTH  = A_WIDTH + 2 * DIGITS
) (
  input  logic [TERMS*A_WIDTH-1:0]  multiplicand,
  input  logic [TERMS*DIGITS*3-1:0] digits,
  input  logic [WIDTH-1:0]          addend,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // The sum and carry words add up to the sum of the products plus the addend, modulo 2^WIDTH.
  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  function automatic int rows_after(int rows, int levels);
    for (int level = 0; level < levels; level++)
      rows = 2 * (rows / 3) + rows % 3;
    return rows;
  endfunction

  function automatic int level_count(int rows);
    int levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] initial_rows [ROWS];

  // Select the Booth multiple of each term for each digit
  for (genvar term = 0; term < TERMS; term++) begin : product
    logic [A_WIDTH-1:0] a;
    logic [WIDTH-1:0]   negate_row;

    assign a = multiplicand[A_WIDTH * term +: A_WIDTH];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
      logic             one;
      logic             two;
      logic             negative;
      logic [A_WIDTH:0] multiple;
      logic [WIDTH-1:0] row;

      assign {negative, two, one} = digits[3 * (DIGITS * term + digit) +: 3];
      assign multiple = one ? {a[A_WIDTH-1], a} : two ? {a, 1'b0} : '0;
      assign row      = {{(WIDTH - A_WIDTH - 1){multiple[A_WIDTH]}}, multiple} ^ {WIDTH{negative}};

      assign initial_rows[(DIGITS + 1) * term + digit] = row << (2 * digit);
      assign negate_row[2 * digit]     = negative;
      assign negate_row[2 * digit + 1] = 1'b0;
    end

    assign negate_row[WIDTH-1:2*DIGITS]               = '0;
    assign initial_rows[(DIGITS + 1) * term + DIGITS] = negate_row;
  end

  assign initial_rows[ROWS - 1] = addend;

  // Reduce the rows with full adders, three rows into two per level
  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(ROWS, level);

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : first
      for (genvar row = 0; row < ROWS; row++) begin : copy
        assign rows[row] = initial_rows[row];
      end
    end else begin : next
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = reduce[level - 1].rows[3 * group];
        assign y = reduce[level - 1].rows[3 * group + 1];
        assign z = reduce[level - 1].rows[3 * group + 2];
        assign rows[2 * group]     = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : pass
        assign rows[2 * GROUPS + rest] = reduce[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  assign sum   = reduce[LEVELS].rows[0];
  assign carry = reduce[LEVELS].rows[1];

endmodule
