// Formal first step

module huambo_formal_step (
  output reg initial_step
);

  initial initial_step = 1'b1;

  // Clear the flag after the first solver step
  always @($global_clock) begin
    initial_step <= 1'b0;
  end

endmodule
