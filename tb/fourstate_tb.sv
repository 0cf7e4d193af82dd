// Four-state reset bench
`timescale 1ns/1ps
module fourstate_tb;

  // Clocks and reset length of the interface
  localparam real CORE_PERIOD_NS = 1.01725;
  localparam real RING_PERIOD_NS = 8.138;
  localparam real RING_PHASE_NS = 3.0;
  localparam real RESET_NS = 4 * RING_PERIOD_NS;

  // The logic follows a reset port from edge 4 of its clock, one edge later when the first synchronizer
  // stage resolves late, so outputs are checked from edge 5 on.
  localparam int KNOWN_FROM_EDGE = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic snap_valid = 1'b0;
  logic [127:0] snap_data;
  logic [7:0] snap_tag;
  logic snap_ready;
  logic lb_valid = 1'b0;
  logic [159:0] lb_data;
  logic eig_valid;
  logic [127:0] eig_data;
  logic [7:0] eig_tag;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  huambo_rbf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data),
    .snap_tag       (snap_tag),
    .snap_ready     (snap_ready),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .eig_valid      (eig_valid),
    .eig_data       (eig_data),
    .eig_tag        (eig_tag),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer idle_cycles = 5000;
  integer core_edge = 0;
  integer ring_edge = 0;
  integer release_edge = -1;
  integer unknown_core = 0;
  integer unknown_ring = 0;
  integer first_ready = -1;
  integer last_unknown_core = 0;
  integer last_unknown_ring = 0;
  reg data_known = 1'b0;

  // Drive the data inputs
  // Data without its valid has no meaning at the ports, so it is left unknown unless +idle_data=0.
  initial begin
    if ($test$plusargs("idle_data=0")) data_known = 1'b1;
    snap_data = data_known ? '0 : 'x;
    snap_tag = data_known ? '0 : 'x;
    lb_data = data_known ? '0 : 'x;
    ring_in_data = data_known ? '0 : 'x;
    scan_in = data_known ? '0 : 'x;
  end

  // Run the clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_edge = core_edge + 1;
  always @(posedge ring_clk) ring_edge = ring_edge + 1;

  // Check the core outputs between edges
  // An unknown or floating bit makes the reduction unknown. Icarus Verilog 13 misjudges $isunknown of a
  // concatenation, so it is not used.
  always @(negedge core_clk) begin
    if ((^{snap_ready, eig_valid}) === 1'bx) last_unknown_core = core_edge;
    if (core_edge >= KNOWN_FROM_EDGE) begin
      if ((^{snap_ready, eig_valid}) === 1'bx) begin
        unknown_core = unknown_core + 1;
        if (unknown_core <= 10)
          $display("UNKNOWN core_clk edge %0d: snap_ready %b eig_valid %b", core_edge, snap_ready, eig_valid);
      end
      if (first_ready < 0 && release_edge >= 0 && snap_ready === 1'b1) first_ready = core_edge - release_edge;
    end
  end

  always @(negedge ring_clk) begin
    if ((^ring_out_valid) === 1'bx) last_unknown_ring = ring_edge;
    if (ring_edge >= KNOWN_FROM_EDGE && (^ring_out_valid) === 1'bx) begin
      unknown_ring = unknown_ring + 1;
      if (unknown_ring <= 10)
        $display("UNKNOWN ring_clk edge %0d: ring_out_valid %b", ring_edge, ring_out_valid);
    end
  end

  // Hold both resets for the minimum length, release them and idle
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("fourstate: resets low for %0.3f ns, then %0d idle core_clk cycles, data inputs %s",
             RESET_NS, idle_cycles, data_known ? "0" : "unknown");
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    release_edge = core_edge;
    $display("fourstate: resets released before core_clk edge %0d and ring_clk edge %0d", core_edge, ring_edge + 1);
    repeat (idle_cycles) @(posedge core_clk);
    @(negedge core_clk);
    $display("FIGURE fourstate_core_edges %0d", core_edge);
    $display("FIGURE fourstate_ring_edges %0d", ring_edge);
    $display("FIGURE fourstate_known_from_core_edge %0d", last_unknown_core + 1);
    $display("FIGURE fourstate_known_from_ring_edge %0d", last_unknown_ring + 1);
    $display("FIGURE fourstate_unknown_core_samples %0d", unknown_core);
    $display("FIGURE fourstate_unknown_ring_samples %0d", unknown_ring);
    if (first_ready >= 0) $display("fourstate: snap_ready first high %0d core_clk cycles after the release", first_ready);
    else $display("fourstate: snap_ready never rose");
    $display("FOURSTATE DONE");
    $finish;
  end

endmodule
