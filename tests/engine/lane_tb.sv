// Lane unit test

module lane_tb;
  localparam int LIMIT = 200000;

  logic clk = 0;
  logic rst = 1;
  logic [95:0] stimulus [LIMIT];
  logic [7:0] shift_values [16];
  logic [15:0][7:0] next_shift;
  logic [95:0] current;
  logic issue;
  logic conjugate;
  logic negate;
  logic accumulate;
  logic write_back;
  logic [35:0] operand_a;
  logic [35:0] operand_b;
  logic [6:0] destination;
  logic [3:0] shift_select;
  logic [4:0] shift_constant;
  logic busy;
  logic result_valid;
  logic [39:0] accumulator_i;
  logic [6:0] result_address;
  logic [35:0] result;
  int count;
  int cycle;
  int file;

  huambo_lane dut (.*);

  always #1 clk = ~clk;

  // Unpack one operation a cycle: control in bits 92:72, operand A in 71:36, operand B in 35:0
  assign current = (cycle >= 0 && cycle < count) ? stimulus[cycle] : '0;
  assign issue = current[72];
  assign conjugate = current[73];
  assign negate = current[74];
  assign accumulate = current[75];
  assign write_back = current[76];
  assign destination = current[83:77];
  assign shift_select = current[87:84];
  assign shift_constant = current[92:88];
  assign operand_a = current[71:36];
  assign operand_b = current[35:0];

  initial begin
    if (!$value$plusargs("count=%d", count))
      count = 0;
    $readmemh("stimulus.hex", stimulus);
    $readmemh("shifts.hex", shift_values);
    for (int select = 0; select < 16; select++)
      next_shift[select] = shift_values[select];
    file = $fopen("results.txt", "w");
    cycle = -3;
    repeat (3) @(negedge clk);
    rst = 0;
    cycle = 0;
    while (cycle < count + 8) begin
      @(negedge clk);
      cycle = cycle + 1;
      if (result_valid)
        $fwrite(file, "%0d %h %h\n", cycle, result_address, result);
    end
    $fclose(file);
    $finish;
  end

endmodule
