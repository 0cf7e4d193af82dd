// Eigenvector stream checker
module huambo_tb_eig_checker (
  input  logic         core_clk,
  input  int           core_edge,
  input  logic         core_quiet,
  input  logic         snap_valid,
  input  logic         snap_ready,
  input  logic         snap_last,
  input  int           expect_index,
  input  logic [7:0]   expect_tag,
  input  logic [127:0] expect_column0,
  input  logic [127:0] expect_column1,
  input  logic         eig_valid,
  input  logic [127:0] eig_data,
  input  logic [7:0]   eig_tag,
  input  int           latency_expected,
  output int           updates,
  output int           lost,
  output int           pending,
  output int           errors,
  output int           latency_min,
  output int           latency_max
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 8;

  int           queue_edge [DEPTH];
  int           queue_index [DEPTH];
  logic [7:0]   queue_tag [DEPTH];
  logic [127:0] queue_column0 [DEPTH];
  logic [127:0] queue_column1 [DEPTH];
  int           head = 0;
  int           second_beat_of = -1;
  int           valid_run = 0;
  int           latency_first = -1;
  logic         beat_bad = 1'b0;
  logic         started = 1'b0;

  initial begin
    updates = 0;
    lost = 0;
    pending = 0;
    errors = 0;
    latency_min = 0;
    latency_max = 0;
    for (int k = 0; k < DEPTH; k++) begin
      queue_edge[k] = 0;
      queue_index[k] = 0;
      queue_tag[k] = 8'h00;
      queue_column0[k] = '0;
      queue_column1[k] = '0;
    end
  end

  task automatic fail(input string text);
    errors++;
    beat_bad = 1'b1;
    if (errors <= 20) $display("ERROR eigenvector stream at core_clk edge %0d: %s", core_edge + 1, text);
  endtask

  always @(posedge core_clk) begin
    int edge_now;
    int slot;
    int latency;

    edge_now = core_edge + 1;

    // judge nothing before the first reset has acted
    if (core_quiet) started = 1'b1;

    // take a fourth beat as the start of an update
    if (started && snap_valid && snap_ready && snap_last) begin
      if (pending == DEPTH) begin
        fail("more than eight updates outstanding");
      end else begin
        slot = (head + pending) % DEPTH;
        queue_edge[slot] = edge_now;
        queue_index[slot] = expect_index;
        queue_tag[slot] = expect_tag;
        queue_column0[slot] = expect_column0;
        queue_column1[slot] = expect_column1;
        pending++;
      end
    end

    // count consecutive cycles of eig_valid
    valid_run = eig_valid ? valid_run + 1 : 0;

    if (!started) begin
      valid_run = 0;
    end else if (core_quiet) begin
      // drop the updates that the core reset has lost
      if (eig_valid) fail("eig_valid is high while the core is in reset");
      if (pending > 0) $display("reset: %0d update(s) in progress lost", pending);
      lost += pending;
      pending = 0;
      second_beat_of = -1;
    end else if (second_beat_of >= 0) begin
      slot = second_beat_of;
      if (!eig_valid) begin
        fail($sformatf("update %0d has no second beat", queue_index[slot]));
      end else begin
        if (eig_tag != queue_tag[slot])
          fail($sformatf("update %0d beat 2: eig_tag %0d, expected %0d", queue_index[slot], eig_tag, queue_tag[slot]));
        if (eig_data != queue_column1[slot])
          fail($sformatf("update %0d beat 2 mismatch: eig_data %h, expected %h", queue_index[slot], eig_data, queue_column1[slot]));
      end
      updates++;
      if (!beat_bad) $display("update %0d ok (tag %0d, latency %0d)", queue_index[slot], queue_tag[slot], edge_now - 1 - queue_edge[slot]);
      head = (head + 1) % DEPTH;
      pending--;
      second_beat_of = -1;
    end else if (eig_valid) begin
      if (valid_run > 2) begin
        fail("eig_valid is high for more than two cycles");
      end else if (pending == 0) begin
        fail($sformatf("eig_valid with no update outstanding (eig_tag %0d)", eig_tag));
      end else begin
        slot = head;
        latency = edge_now - queue_edge[slot];
        beat_bad = 1'b0;
        if (latency_first < 0) begin
          latency_first = latency;
          latency_min = latency;
          latency_max = latency;
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != latency_first)
          fail($sformatf("update %0d latency %0d differs from the first, %0d", queue_index[slot], latency, latency_first));
        if (latency_expected > 0 && latency != latency_expected)
          fail($sformatf("update %0d latency %0d, the algorithm gives %0d", queue_index[slot], latency, latency_expected));
        if (eig_tag != queue_tag[slot])
          fail($sformatf("update %0d beat 1: eig_tag %0d, expected %0d", queue_index[slot], eig_tag, queue_tag[slot]));
        if (eig_data != queue_column0[slot])
          fail($sformatf("update %0d beat 1 mismatch: eig_data %h, expected %h", queue_index[slot], eig_data, queue_column0[slot]));
        second_beat_of = slot;
      end
    end
  end
endmodule
