// Reset synchronizer

module huambo_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic released;
  logic distribution;

  // synchronize the port
  huambo_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n_async),
    .q(released)
  );

  // register the tree root
  always_ff @(posedge clk)
    distribution <= !released;

  // The tester drives the reset directly in scan mode, so capture cycles can reset the logic
  // without waiting for the synchronizer.
  assign rst = scan_mode ? !rst_n_async : distribution;

endmodule
