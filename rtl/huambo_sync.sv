// Two-stage synchronizer

module huambo_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk)
    first_stage <= rst ? '0 : d;

  always_ff @(posedge clk)
    q <= rst ? '0 : first_stage;

endmodule
