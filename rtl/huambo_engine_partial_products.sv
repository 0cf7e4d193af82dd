// Radix-4 Booth partial products

module huambo_engine_partial_products #(
  parameter int WIDTH = 24,
  parameter int DIGITS = 12,
  parameter int OUT = 48
) (
  input  logic [WIDTH-1:0]         multiplicand,
  input  logic [DIGITS-1:0][2:0]   digits,
  input  logic                     negate,
  output logic [DIGITS:0][OUT-1:0] rows,
  output logic [OUT-1:0]           offset
);

  localparam int SPAN = WIDTH + 1;

  // Sum the sign weights that the rows leave out
  // Each row carries its sign bit inverted instead of a sign extension, which adds 2^(SPAN-1) at the
  // row's weight. The offset takes those weights back out, modulo 2^OUT.
  function automatic logic [OUT-1:0] sign_offset();
    logic [OUT-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (SPAN - 1 + 2 * digit < OUT)
        total = total - (OUT'(1) << (SPAN - 1 + 2 * digit));
    end
    return total;
  endfunction

  logic [SPAN-1:0] single;
  logic [SPAN-1:0] double;
  logic [OUT-1:0] correction;

  assign single = SPAN'(signed'(multiplicand));
  assign double = {multiplicand, 1'b0};
  assign offset = sign_offset();

  // Select each row, inverted for a negative digit
  // The +1 that completes each negation sits at the digit's weight in the last row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic negative;
    logic [SPAN-1:0] selected;

    assign negative = digits[digit][2] ^ negate;
    assign selected = (({SPAN{digits[digit][0]}} & single) | ({SPAN{digits[digit][1]}} & double)) ^ {SPAN{negative}};
    assign rows[digit] = OUT'({~selected[SPAN-1], selected[SPAN-2:0]}) << (2 * digit);
    assign correction[2*digit] = negative;
    if (2 * digit + 1 < OUT) begin : g_gap
      assign correction[2*digit+1] = 1'b0;
    end
  end

  if (2 * DIGITS < OUT) begin : g_top
    assign correction[OUT-1:2*DIGITS] = '0;
  end

  assign rows[DIGITS] = correction;

endmodule
