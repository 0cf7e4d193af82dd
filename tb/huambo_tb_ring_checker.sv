// Ring forwarding checker at the block
module huambo_tb_ring_checker (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data,
  output int         errors
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEVER = 32'h3fffffff;
  localparam int SLOTS = 32;

  int edge_now = 0;
  int fall_edge = 1;
  int rise_edge = NEVER;
  int judge_from = 5;
  logic reset_seen = 1'b0;
  logic cleared = 1'b1;

  // input history by edge
  logic       sample_valid [SLOTS];
  logic [7:0] sample_data [SLOTS];
  int         sample_position [SLOTS];
  int         sample_run [SLOTS];
  logic       sample_live [SLOTS];

  // runs by number
  int         run_start [SLOTS];
  int         run_length [SLOTS];
  logic       run_done [SLOTS];
  logic [7:0] run_first [SLOTS];
  int         run_number = 0;
  logic       run_live = 1'b0;
  logic       previous_valid = 1'b0;
  int         previous_edge_idle = 0;

  initial begin
    errors = 0;
    for (int k = 0; k < SLOTS; k++) begin
      sample_valid[k] = 1'b0;
      sample_data[k] = 8'h00;
      sample_position[k] = 0;
      sample_run[k] = 0;
      sample_live[k] = 1'b0;
      run_start[k] = 0;
      run_length[k] = 0;
      run_done[k] = 1'b0;
      run_first[k] = 8'h00;
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR ring forwarding at ring_clk edge %0d (ring reset edges %0d to %0d): %s", edge_now, fall_edge, rise_edge, text);
  endtask

  always @(posedge ring_clk) begin
    int slot;
    int from;
    int run;
    logic forwarded;
    logic executed;
    logic [7:0] expected;

    edge_now++;

    // follow the reset port, edge 1 being the first edge after a change
    if (ring_rst_n != reset_seen) begin
      if (!ring_rst_n) begin
        fall_edge = edge_now;
        rise_edge = NEVER;
        cleared = 1'b1;
        run_live = 1'b0;
      end else begin
        rise_edge = edge_now;
      end
      reset_seen = ring_rst_n;
    end

    // classify the input sample
    slot = edge_now % SLOTS;
    if (in_valid && !previous_valid) begin
      run_number++;
      run = run_number % SLOTS;
      run_start[run] = edge_now;
      run_length[run] = 0;
      run_done[run] = 1'b0;
      run_first[run] = in_data;
      // input is ignored from edge 4 after the fall, and a run counts again only after an idle sample from edge 4 after the rise
      if (edge_now < fall_edge + 3) run_live = 1'b1;
      else run_live = rise_edge != NEVER && edge_now >= rise_edge + 4 && previous_edge_idle >= rise_edge + 3;
    end
    if (!in_valid && previous_valid) run_done[run_number % SLOTS] = 1'b1;
    if (in_valid) run_length[run_number % SLOTS]++;
    if (!in_valid) previous_edge_idle = edge_now;
    sample_valid[slot] = in_valid;
    sample_data[slot] = in_data;
    sample_position[slot] = in_valid ? run_length[run_number % SLOTS] - 1 : 0;
    sample_run[slot] = run_number;
    // a run cut by the reset stays dead to its end
    sample_live[slot] = in_valid && (edge_now < fall_edge + 3 || (run_live && run_start[run_number % SLOTS] >= fall_edge + 3));
    previous_valid = in_valid;

    // compare the output with the input eight edges earlier
    if (edge_now >= judge_from && edge_now > 8) begin
      from = (edge_now - 8) % SLOTS;
      forwarded = sample_live[from] && !(edge_now - 8 >= fall_edge - 4 && edge_now - 8 <= fall_edge + 2);
      if (forwarded) begin
        run = sample_run[from] % SLOTS;
        executed = run_done[run] && run_length[run] == 8 && run_first[run] == 8'h00;
        expected = sample_position[from] == 0 ? sample_data[from] - 8'd1 : sample_data[from];
        if (edge_now >= fall_edge + 4) cleared = 1'b0;
        if (!out_valid) fail($sformatf("byte %0d of a run is missing", sample_position[from]));
        else if (!(executed && sample_position[from] >= 3) && out_data != expected)
          fail($sformatf("byte %0d of a run is 0x%02h, expected 0x%02h", sample_position[from], out_data, expected));
      end else if (out_valid) begin
        fail("ring_out_valid is high with no byte to forward");
      end else if (cleared && edge_now >= fall_edge + 4 && out_data != 8'h00) begin
        fail($sformatf("ring_out_data is 0x%02h after the ring reset, expected 0", out_data));
      end
    end
  end
endmodule
