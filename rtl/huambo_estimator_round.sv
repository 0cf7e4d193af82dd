// Coefficient shift and saturate
module huambo_estimator_round (
  input  logic signed [32:0] biased,
  input  logic signed [6:0]  shift,
  output logic        [15:0] limited
);

  logic        [15:0] scaled;
  logic        [32:0] differs;
  logic        [32:0] upper;
  logic               overflow;

  // Shift right for a positive count, left by up to three places otherwise
  assign scaled = (shift > 7'sd0) ? 16'(biased >>> shift) : 16'(biased <<< (-shift));

  // Saturate when a bit at or above position shift + 15 differs from the sign
  assign differs = biased ^ {33{biased[32]}};

  for (genvar position = 0; position < 33; position++) begin : threshold
    assign upper[position] = int'(shift) <= position - 15;
  end

  assign overflow = |(differs & upper);
  assign limited  = overflow ? {biased[32], {15{~biased[32]}}} : scaled;

endmodule
