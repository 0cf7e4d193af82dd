// Radix-4 Booth encoder

module huambo_engine_booth_encode #(
  parameter int WIDTH = 24,
  localparam int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]        value,
  output logic [DIGITS-1:0][2:0]  digits
);

  // Extend the signed value to an even width with a zero below
  logic [2*DIGITS:0] padded;

  assign padded = {(2 * DIGITS)'(signed'(value)), 1'b0};

  // Encode each digit as negative, double and single
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = padded[2*digit];
    assign middle = padded[2*digit+1];
    assign high = padded[2*digit+2];
    assign digits[digit][2] = high;
    assign digits[digit][1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[digit][0] = middle ^ low;
  end

endmodule
