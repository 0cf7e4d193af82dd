// Huambo-RBF top level
module huambo_rbf #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         snap_valid,
  input  logic [127:0] snap_data,
  input  logic [7:0]   snap_tag,
  output logic         snap_ready,
  input  logic         lb_valid,
  input  logic [159:0] lb_data,
  output logic         eig_valid,
  output logic [127:0] eig_data,
  output logic [7:0]   eig_tag,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Core reset
  logic core_rst;

  huambo_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .scan_mode   (scan_mode),
    .rst         (core_rst)
  );

  // Configuration ring and registers
  logic        acc_req;
  logic        acc_write;
  logic [7:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic [7:0]  acc_status;
  logic [15:0] sqrt_lambda;
  logic        cal_enable;
  logic [3:0]  cal_window_log2;
  logic [95:0] coef_active;
  logic [95:0] coef_measured;
  logic        update_done;
  logic        block_dropped;
  logic        lb_overrun;
  logic        cal_done;

  huambo_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_rst_n     (core_rst_n),
    .scan_mode      (scan_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status)
  );

  huambo_register_file u_register_file (
    .core_clk        (core_clk),
    .rst             (core_rst),
    .acc_req         (acc_req),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_ack         (acc_ack),
    .acc_rdata       (acc_rdata),
    .acc_status      (acc_status),
    .sqrt_lambda     (sqrt_lambda),
    .cal_enable      (cal_enable),
    .cal_window_log2 (cal_window_log2),
    .coef_active     (coef_active),
    .update_done     (update_done),
    .block_dropped   (block_dropped),
    .lb_overrun      (lb_overrun),
    .cal_done        (cal_done),
    .coef_measured   (coef_measured)
  );

  // Snapshot intake
  logic         engine_idle;
  logic         blk_valid;
  logic [511:0] blk_data;
  logic [7:0]   blk_tag;

  huambo_input_stage u_input_stage (
    .core_clk      (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .snap_valid    (snap_valid),
    .snap_data     (snap_data),
    .snap_tag      (snap_tag),
    .snap_ready    (snap_ready),
    .coef_active   (coef_active),
    .engine_idle   (engine_idle),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_tag       (blk_tag),
    .block_dropped (block_dropped)
  );

  // Update engine
  logic         out_pending;
  logic         out_valid;
  logic [255:0] out_data;
  logic [7:0]   out_tag;
  logic         est_rsq_req;
  logic [39:0]  est_rsq_arg;
  logic         est_rsq_grant;
  logic         est_rsq_valid;
  logic [17:0]  est_rsq_m_r;
  logic [17:0]  est_rsq_m_q;
  logic [7:0]   est_rsq_s_r;
  logic [7:0]   est_rsq_s_q;

  huambo_engine #(
    .LANES (LANES)
  ) u_engine (
    .core_clk      (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_tag       (blk_tag),
    .sqrt_lambda   (sqrt_lambda),
    .engine_idle   (engine_idle),
    .out_pending   (out_pending),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_tag       (out_tag),
    .update_done   (update_done),
    .est_rsq_req   (est_rsq_req),
    .est_rsq_arg   (est_rsq_arg),
    .est_rsq_grant (est_rsq_grant),
    .est_rsq_valid (est_rsq_valid),
    .est_rsq_m_r   (est_rsq_m_r),
    .est_rsq_m_q   (est_rsq_m_q),
    .est_rsq_s_r   (est_rsq_s_r),
    .est_rsq_s_q   (est_rsq_s_q)
  );

  // Loopback calibration
  huambo_mismatch_estimator u_estimator (
    .core_clk        (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .lb_valid        (lb_valid),
    .lb_data         (lb_data),
    .cal_enable      (cal_enable),
    .cal_window_log2 (cal_window_log2),
    .est_rsq_req     (est_rsq_req),
    .est_rsq_arg     (est_rsq_arg),
    .est_rsq_grant   (est_rsq_grant),
    .est_rsq_valid   (est_rsq_valid),
    .est_rsq_m_r     (est_rsq_m_r),
    .est_rsq_m_q     (est_rsq_m_q),
    .est_rsq_s_r     (est_rsq_s_r),
    .est_rsq_s_q     (est_rsq_s_q),
    .coef_measured   (coef_measured),
    .cal_done        (cal_done),
    .lb_overrun      (lb_overrun)
  );

  // Eigenvector stream
  huambo_output_stage u_output_stage (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .out_pending (out_pending),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .eig_valid   (eig_valid),
    .eig_data    (eig_data),
    .eig_tag     (eig_tag)
  );

endmodule
