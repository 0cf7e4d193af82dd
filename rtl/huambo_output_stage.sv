// Eigenvector output stage
module huambo_output_stage (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         out_pending,
  input  logic         out_valid,
  input  logic [255:0] out_data,
  input  logic [7:0]   out_tag,
  output logic         eig_valid,
  output logic [127:0] eig_data,
  output logic [7:0]   eig_tag
);

  logic         gate_enable;
  logic         stage_clk;
  logic         second_pending;
  logic [127:0] second_column;

  // Open the stage clock one cycle ahead of out_valid until both beats are sent
  always_ff @(posedge core_clk)
    gate_enable <= rst | out_pending | out_valid | second_pending;

  huambo_clock_gate stage_gate (
    .clk         (core_clk),
    .enable      (gate_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Hold column 1 for the second beat
  always_ff @(posedge stage_clk)
    if (out_valid)
      second_column <= out_data[255:128];

  always_ff @(posedge stage_clk)
    if (out_valid | second_pending | rst)
      second_pending <= ~rst & out_valid;

  // Drive the beats
  always_ff @(posedge stage_clk)
    if (out_valid | second_pending | eig_valid | rst)
      eig_valid <= ~rst & (out_valid | second_pending);

  always_ff @(posedge stage_clk)
    if (out_valid | second_pending | rst)
      eig_data <= rst ? 128'd0 : out_valid ? out_data[127:0] : second_column;

  always_ff @(posedge stage_clk)
    if (out_valid | rst)
      eig_tag <= rst ? 8'd0 : out_tag;

endmodule
