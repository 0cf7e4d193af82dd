// Reciprocal square root unit test

module rsqrt_tb;
  localparam int LIMIT = 1 << 20;

  logic clk = 0;
  logic rst = 1;
  logic start = 0;
  logic start_estimator = 0;
  logic [1:0] start_slot = 0;
  logic [39:0] argument = 0;
  logic busy;
  logic [3:0][16:0] slot_m_r;
  logic [3:0][16:0] slot_m_q;
  logic [3:0][16:0] slot_sqrt;
  logic [3:0] slot_zero;
  logic [3:0][7:0] next_shift_r;
  logic [3:0][7:0] next_shift_q;
  logic estimator_valid;
  logic [17:0] estimator_m_r;
  logic [17:0] estimator_m_q;
  logic [7:0] estimator_shift_r;
  logic [7:0] estimator_shift_q;
  logic [39:0] arguments [LIMIT];
  int count;
  int file;
  int issued [$];
  logic issued_estimator [$];
  logic [1:0] issued_slot [$];
  int issue_cycle [$];
  int cycle = 0;

  huambo_rsqrt dut (.*);

  always #1 clk = ~clk;

  // Issue one argument in most cycles, alternating slots and the estimator path
  initial begin
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh("arguments.hex", arguments);
    file = $fopen("results.txt", "w");
    repeat (3) @(negedge clk);
    rst = 0;
    for (int index = 0; index < count + 16; ) begin
      @(negedge clk);
      start = index < count && cycle % 7 != 3;
      start_estimator = cycle % 5 == 1;
      start_slot = 2'(cycle);
      argument = arguments[index % LIMIT];
      if (start) begin
        issued.push_back(index);
        issued_estimator.push_back(start_estimator);
        issued_slot.push_back(start_slot);
        issue_cycle.push_back(cycle);
      end
      if (start || index >= count)
        index++;
      if (index % 200000 == 0 && start)
        $display("rsqrt: %0d of %0d issued", index, count);
    end
    $fclose(file);
    $finish;
  end

  // Sample each result twelve cycles after its issue
  always @(negedge clk) begin
    if (!rst) begin
      if (issue_cycle.size() > 0 && cycle == issue_cycle[0] + 12) begin
        if (issued_estimator[0])
          $fwrite(file, "%0d E %b %h %h %h %h\n", issued[0], estimator_valid, estimator_m_r, estimator_m_q,
                  estimator_shift_r, estimator_shift_q);
        else
          $fwrite(file, "%0d S %h %h %h %h %h %h\n", issued[0], slot_m_r[issued_slot[0]], slot_m_q[issued_slot[0]],
                  slot_sqrt[issued_slot[0]], slot_zero[issued_slot[0]], next_shift_r[issued_slot[0]],
                  next_shift_q[issued_slot[0]]);
        void'(issued.pop_front());
        void'(issued_estimator.pop_front());
        void'(issued_slot.pop_front());
        void'(issue_cycle.pop_front());
      end
      cycle <= cycle + 1;
    end
  end

endmodule
