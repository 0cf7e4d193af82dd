// Model of another ring node
module huambo_tb_ring_node #(
  parameter logic [7:0] NODE = 8'd0
) (
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       out_valid,
  output logic [7:0] out_data,
  output int         executed
);
  timeunit 1ns;
  timeprecision 1ps;

  logic       delay_valid [8];
  logic [7:0] delay_data [8];
  logic [7:0] run_byte [8];
  int         run_length = 0;
  logic [31:0] registers [16];

  assign out_valid = delay_valid[7];
  assign out_data = delay_data[7];

  initial begin
    executed = 0;
    for (int k = 0; k < 8; k++) begin
      delay_valid[k] = 1'b0;
      delay_data[k] = 8'h00;
      run_byte[k] = 8'h00;
    end
    for (int k = 0; k < 16; k++) registers[k] = 32'h0;
  end

  always @(posedge ring_clk) begin
    logic [31:0] data;
    logic [7:0] status;
    logic [7:0] address;

    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        delay_valid[k] <= 1'b0;
        delay_data[k] <= 8'h00;
      end
      run_length <= 0;
      for (int k = 0; k < 16; k++) registers[k] <= {NODE, 8'(k), 16'hC0DE};
    end else begin
      // shift the fixed delay of eight edges
      for (int k = 7; k > 0; k--) begin
        delay_valid[k] <= delay_valid[k - 1];
        delay_data[k] <= delay_data[k - 1];
      end
      delay_valid[0] <= in_valid;
      delay_data[0] <= (in_valid && run_length == 0) ? in_data - 8'd1 : in_data;

      // count the run and keep its first bytes
      if (in_valid) begin
        if (run_length < 8) run_byte[run_length] <= in_data;
        run_length <= run_length + 1;
      end else begin
        run_length <= 0;
      end

      // execute a frame once its run is known to be exactly eight bytes
      if (!in_valid && run_length == 8 && run_byte[0] == 8'h00) begin
        address = run_byte[2];
        data = {run_byte[6], run_byte[5], run_byte[4], run_byte[3]};
        if (run_byte[1] != 8'h01 && run_byte[1] != 8'h02) begin
          status = 8'h03;
        end else if (address[1:0] != 2'b00 || address >= 8'h40 || (run_byte[1] == 8'h02 && address == 8'h00)) begin
          status = 8'h02;
        end else begin
          status = 8'h00;
          if (run_byte[1] == 8'h01) data = (address == 8'h00) ? {8'h4E, 8'h4F, 8'h44, NODE} : registers[address[5:2]];
          else registers[address[5:2]] <= data;
        end
        delay_data[5] <= data[7:0];
        delay_data[4] <= data[15:8];
        delay_data[3] <= data[23:16];
        delay_data[2] <= data[31:24];
        delay_data[1] <= status;
        executed <= executed + 1;
      end
    end
  end
endmodule
