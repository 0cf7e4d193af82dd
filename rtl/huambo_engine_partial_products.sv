// Radix-4 Booth partial products

module huambo_engine_partial_products #(
  parameter int WIDTH = 24,
  parameter int DIGITS = 12,
  parameter int OUT = 48
) (
  input  logic [WIDTH-1:0]        multiplicand,
  input  logic [DIGITS-1:0][2:0]  digits,
  input  logic                    negate,
  output logic [DIGITS:0][OUT-1:0] rows
);

  logic [OUT-1:0] single;
  logic [OUT-1:0] double;
  logic [OUT-1:0] correction;

  assign single = OUT'(signed'(multiplicand));
  assign double = single << 1;

  // Select each row, inverted for a negative digit
  // The +1 that completes each negation sits at the digit's weight in the last row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic negative;
    logic [OUT-1:0] magnitude;

    assign negative = digits[digit][2] ^ negate;
    assign magnitude = ({OUT{digits[digit][0]}} & single) | ({OUT{digits[digit][1]}} & double);
    assign rows[digit] = (magnitude ^ {OUT{negative}}) << (2 * digit);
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
