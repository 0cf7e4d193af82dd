// Correction round and saturate
module huambo_input_round (
  input  logic [32:0] biased,
  output logic [15:0] result
);

  logic               tie;
  logic               negative;
  logic signed [18:0] rounded;

  // The input already holds value + 2^13, so a tie of a negative value needs one step down.
  assign tie      = biased[13:0] == 14'd0;
  assign negative = biased[32] | (biased[32:14] == 19'd0);
  assign rounded  = $signed(biased[32:14]) - 19'(tie & negative);

  // Saturate to Q1.15
  always_comb
    if (rounded > 19'sd32767)
      result = 16'h7FFF;
    else if (rounded < -19'sd32768)
      result = 16'h8000;
    else
      result = rounded[15:0];

endmodule
