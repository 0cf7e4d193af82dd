// Radix-4 Booth digits of a signed value
module huambo_input_booth_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         value,
  output logic [3*(WIDTH/2)-1:0]   digits
);

  logic [WIDTH:0] extended;

  assign extended = {value, 1'b0};

  // Code each digit as {negative, two, one}
  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : booth
    logic high;
    logic middle;
    logic low;

    assign high   = extended[2 * digit + 2];
    assign middle = extended[2 * digit + 1];
    assign low    = extended[2 * digit];

    assign digits[3 * digit]     = middle ^ low;
    assign digits[3 * digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3 * digit + 2] = high;
  end

endmodule
