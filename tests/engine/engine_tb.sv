// Engine test against the cycle model

`timescale 1ns/1ps

module engine_tb #(
  parameter int LANES = 3
);
  localparam int LIMIT = 400;
  localparam int DONE = 35 * LANES + 13;

  logic core_clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  logic blk_valid = 0;
  logic [511:0] blk_data = '0;
  logic [7:0] blk_tag = '0;
  logic [15:0] sqrt_lambda = '0;
  logic engine_idle;
  logic out_pending;
  logic out_valid;
  logic update_done;
  logic [255:0] out_data;
  logic [7:0] out_tag;
  logic est_rsq_req = 0;
  logic [39:0] est_rsq_arg = '0;
  logic est_rsq_grant;
  logic est_rsq_valid;
  logic [17:0] est_rsq_m_r;
  logic [17:0] est_rsq_m_q;
  logic [7:0] est_rsq_s_r;
  logic [7:0] est_rsq_s_q;
  logic [511:0] records [2*LIMIT];
  int updates;
  int seed;
  int file;
  int errors = 0;
  int started = 0;
  int current = 0;
  int step = 0;
  int cycle = 0;
  logic running = 0;
  logic stop_requests = 0;
  logic change_request = 1;
  int grant_cycle [$];
  logic [39:0] grant_argument [$];

  huambo_engine #(
    .LANES (LANES)
  ) dut (.*);

  always #0.5 core_clk = ~core_clk;

  // Present each block when the engine is idle, after the record's gap
  initial begin
    if (!$value$plusargs("updates=%d", updates))
      updates = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh("updates.hex", records);
    file = $fopen("trace.txt", "w");
    repeat (4) @(negedge core_clk);
    rst = 0;
    for (int update = 0; update < updates; update++) begin
      @(negedge core_clk);
      while (!engine_idle)
        @(negedge core_clk);
      repeat (records[2*update][39:24])
        @(negedge core_clk);
      blk_valid = 1;
      blk_tag = records[2*update][7:0];
      sqrt_lambda = records[2*update][23:8];
      blk_data = records[2*update+1];
      @(negedge core_clk);
      blk_valid = 0;
      if (update % 10 == 9)
        $display("engine: %0d of %0d updates started", update + 1, updates);
    end
    @(negedge core_clk);
    while (!engine_idle)
      @(negedge core_clk);
    stop_requests = 1;
    repeat (30)
      @(negedge core_clk);

    // Every coarse gate must be closed once the engine and the estimator port are idle
    if (dut.lane_gate != '0 || dut.rsq_gate || dut.u_context.bank_gate || dut.u_context.status_gate) begin
      $fwrite(file, "ERROR gates open while idle\n");
      errors++;
    end
    $fwrite(file, "END %0d\n", errors);
    $fclose(file);
    $finish;
  end

  // Record the working file in every step, and the outputs
  // The context write, and so update_done, may fall in the step after the last ROM word, which can be
  // step 0 of the next update.
  logic after_done = 0;
  logic done_taken;

  always @(negedge core_clk) begin
    done_taken = 0;
    if (after_done) begin
      if (update_done) begin
        $fwrite(file, "D %0d %0d\n", current, step);
        done_taken = 1;
      end
      after_done = 0;
    end
    if (blk_valid && engine_idle) begin
      running = 1;
      step = 0;
      current = started;
      started++;
    end
    if (running) begin
      $fwrite(file, "W %0d %0d", current, step);
      for (int entry = 2; entry < 96; entry++)
        $fwrite(file, " %h", dut.entries[entry]);
      $fwrite(file, "\n");
      if (out_valid)
        $fwrite(file, "O %0d %0d %h %h\n", current, step, out_tag, out_data);
      if (update_done && !done_taken)
        $fwrite(file, "D %0d %0d\n", current, step);
      if (out_pending)
        $fwrite(file, "P %0d %0d\n", current, step);
      after_done = dut.word[DONE];
      if (after_done)
        running = 0;
      step++;
    end else if (out_valid || out_pending || (update_done && !done_taken)) begin
      $fwrite(file, "ERROR output while idle\n");
      errors++;
    end
  end

  // Check the estimator port: a grant only without a ROM issue, results twelve cycles later
  always @(negedge core_clk) begin
    #0;
    cycle++;
    if (!rst) begin
      if (est_rsq_req && est_rsq_grant) begin
        grant_cycle.push_back(cycle);
        grant_argument.push_back(est_rsq_arg);
        if (dut.rsq_issue) begin
          $fwrite(file, "ERROR grant in a step with an issue\n");
          errors++;
        end
      end
      if (est_rsq_valid) begin
        if (grant_cycle.size() == 0 || grant_cycle[0] + 12 != cycle) begin
          $fwrite(file, "ERROR estimator result at cycle %0d\n", cycle);
          errors++;
        end else begin
          $fwrite(file, "E %h %h %h %h %h\n", grant_argument[0], est_rsq_m_r, est_rsq_m_q, est_rsq_s_r, est_rsq_s_q);
          void'(grant_cycle.pop_front());
          void'(grant_argument.pop_front());
        end
      end else if (grant_cycle.size() > 0 && grant_cycle[0] + 12 <= cycle) begin
        $fwrite(file, "ERROR estimator result missing\n");
        errors++;
        void'(grant_cycle.pop_front());
        void'(grant_argument.pop_front());
      end
      change_request = !est_rsq_req || est_rsq_grant;
    end
  end

  // Change the request just after the edge, as a registered estimator does
  always @(posedge core_clk) begin
    #0.2;
    if (!rst && change_request) begin
      est_rsq_req = !stop_requests && ($urandom % 4) == 0;
      est_rsq_arg = {1'b0, 39'($urandom) << ($urandom % 20)} ^ (($urandom % 16 == 0) ? 40'h8000000000 : 40'h0);
    end
  end

endmodule
