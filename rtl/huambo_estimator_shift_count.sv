// Normalization shift of a complex value
module huambo_estimator_shift_count (
  input  logic [39:0] real_part,
  input  logic [39:0] imag_part,
  output logic [4:0]  shift
);

  logic [23:0] top;
  logic [23:0] highest;

  // Merge the magnitudes above bit 14 of both components, one's complement for negative values
  assign top = (real_part[38:15] ^ {24{real_part[39]}}) | (imag_part[38:15] ^ {24{imag_part[39]}});

  // Mark the highest one above the 15 magnitude bits that are kept
  for (genvar position = 0; position < 24; position++) begin : mark
    if (position == 23) begin : last
      assign highest[position] = top[position];
    end else begin : inner
      assign highest[position] = top[position] & ~(|top[23:position+1]);
    end
  end

  // Encode the shift as the position plus one
  for (genvar code_bit = 0; code_bit < 5; code_bit++) begin : encode
    logic [23:0] select;

    for (genvar position = 0; position < 24; position++) begin : pick
      assign select[position] = highest[position] & (((position + 1) >> code_bit) % 2 == 1);
    end

    assign shift[code_bit] = |select;
  end

endmodule
