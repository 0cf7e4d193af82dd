// Ring access port, core side

module huambo_ring_access (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        acc_req,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack
);

  logic ring_reset_seen;
  logic crossing_rst;
  logic request_seen;
  logic in_flight;
  logic capture;

  // A ring reset clears this half too, so no request survives a reset of either side.
  huambo_reset_sync u_ring_reset (
    .clk(core_clk),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_reset_seen)
  );

  assign crossing_rst = rst | ring_reset_seen;

  // synchronize the request
  huambo_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .rst(crossing_rst),
    .d(request),
    .q(request_seen)
  );

  // take a new request once
  assign capture = request_seen & !acknowledge & !in_flight;

  always_ff @(posedge core_clk)
    if (capture | acc_ack | crossing_rst)
      in_flight <= crossing_rst ? 1'b0 : capture;

  always_ff @(posedge core_clk)
    if (capture | acc_req | crossing_rst)
      acc_req <= crossing_rst ? 1'b0 : capture;

  // capture the held request fields
  always_ff @(posedge core_clk)
    if (capture) begin
      acc_write <= request_write;
      acc_addr <= request_address;
      acc_wdata <= request_data;
    end

  // acknowledge until the request falls
  always_ff @(posedge core_clk)
    if (acc_ack | (acknowledge & !request_seen) | crossing_rst)
      acknowledge <= crossing_rst ? 1'b0 : acc_ack;

endmodule
