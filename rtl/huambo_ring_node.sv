// Configuration ring node

module huambo_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        acc_req,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_ABORTED = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h03;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

  // Seven line stages and the output register make the delay of 8 ring_clk cycles.
  localparam int LINE = 7;

  logic            ring_rst;
  logic            core_reset_seen;
  logic            crossing_rst;
  logic            aligned;
  logic            take;
  logic [LINE-1:0] line_valid;
  logic [LINE-1:0][7:0] line_data;
  logic [3:0]      index;
  logic [3:0]      next_index;
  logic            first_byte;
  logic            opcode_byte;
  logic            exact_end;
  logic            target;
  logic            opcode_read;
  logic            opcode_write;
  logic            read_start;
  logic            write_start;
  logic            execute;
  logic            start;
  logic            request;
  logic            request_write;
  logic [7:0]      request_address;
  logic [31:0]     request_data;
  logic            acknowledge;
  logic            acknowledge_seen;
  logic            crossing_idle;
  logic            launch;
  logic            answer;
  logic            access_launched;
  logic            result_valid;
  logic [31:0]     result_data;
  logic [7:0]      result_status;
  logic            aborted;
  logic [7:0]      access_status;
  logic [4:0]      phase;
  logic            frame_read;
  logic            frame_write;
  logic [7:0]      frame_status;
  logic [7:0]      decided_status;
  logic            insert;
  logic [7:0]      out_byte;

  // reset the ring domain
  huambo_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // see the core reset
  huambo_reset_sync u_core_reset (
    .clk(ring_clk),
    .rst_n_async(core_rst_n),
    .scan_mode(scan_mode),
    .rst(core_reset_seen)
  );

  assign crossing_rst = ring_rst | core_reset_seen;

  // After a reset the input can be in the middle of a run, so wait for an idle cycle.
  always_ff @(posedge ring_clk)
    if (!aligned | ring_rst)
      aligned <= ring_rst ? 1'b0 : !ring_in_valid;

  assign take = ring_in_valid & aligned;

  // shift the delay line
  always_ff @(posedge ring_clk)
    if (take | (|line_valid) | ring_rst)
      line_valid <= ring_rst ? '0 : {line_valid[LINE-2:0], take};

  always_ff @(posedge ring_clk)
    if (take | ring_rst)
      line_data[0] <= ring_rst ? 8'd0 : ring_in_data;

  // decrement the first byte of every run
  always_ff @(posedge ring_clk)
    if (line_valid[0] | ring_rst)
      line_data[1] <= ring_rst ? 8'd0 : line_data[0] - {7'd0, first_byte};

  for (genvar k = 2; k < LINE; k++) begin : g_line
    always_ff @(posedge ring_clk)
      if (line_valid[k-1] | ring_rst)
        line_data[k] <= ring_rst ? 8'd0 : line_data[k-1];
  end

  // count the bytes of a run in stage 0
  assign next_index = !line_valid[0] ? 4'd0 : (index == 4'd8) ? 4'd8 : index + 4'd1;

  always_ff @(posedge ring_clk)
    if (take | ring_rst)
      index <= ring_rst ? 4'd0 : next_index;

  assign first_byte = line_valid[0] & (index == 4'd0);
  assign opcode_byte = line_valid[0] & (index == 4'd1);
  assign exact_end = line_valid[1] & !line_valid[0] & (index == 4'd7);

  // decode the header
  always_ff @(posedge ring_clk)
    if (first_byte | ring_rst)
      target <= ring_rst ? 1'b0 : (line_data[0] == 8'd0);

  always_ff @(posedge ring_clk)
    if (opcode_byte | ring_rst) begin
      opcode_read <= ring_rst ? 1'b0 : (line_data[0] == OPCODE_READ);
      opcode_write <= ring_rst ? 1'b0 : (line_data[0] == OPCODE_WRITE);
    end

  // A read starts with byte 5 in stage 0, before the run length is known, so that its data is
  // back for byte 3. A write waits for the idle cycle after a run of exactly eight bytes.
  assign read_start = line_valid[0] & (index == 4'd5) & target & opcode_read;
  assign execute = exact_end & target;
  assign write_start = execute & opcode_write;
  assign start = read_start | write_start;

  // raise the request
  assign crossing_idle = !request & !acknowledge_seen;
  assign launch = start & crossing_idle & !core_reset_seen;
  assign answer = request & acknowledge_seen;

  always_ff @(posedge ring_clk)
    if (launch | answer | crossing_rst)
      request <= crossing_rst ? 1'b0 : launch;

  // Take the fields from the delay line. At a read start the address is in stage 3. At a write
  // start the address is in stage 6 and data bytes 6 to 3 are in stages 2 to 5.
  always_ff @(posedge ring_clk)
    if (launch) begin
      request_write <= write_start;
      request_address <= write_start ? line_data[6] : line_data[3];
    end

  always_ff @(posedge ring_clk)
    if (launch & write_start)
      request_data <= {line_data[2], line_data[3], line_data[4], line_data[5]};

  // pass the request to the core side
  huambo_ring_access u_access (
    .core_clk(core_clk),
    .rst(core_rst),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack)
  );

  // synchronize the acknowledgment
  huambo_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst(crossing_rst),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // collect the result
  always_ff @(posedge ring_clk)
    if (start | ring_rst)
      access_launched <= ring_rst ? 1'b0 : launch;

  always_ff @(posedge ring_clk)
    if (start | answer | ring_rst)
      result_valid <= ring_rst ? 1'b0 : !start & access_launched & !core_reset_seen;

  // The register file answers STATUS_OK or its bad address code, which differ in bit 1 alone, so
  // only that bit is stored
  always_ff @(posedge ring_clk)
    if (answer) begin
      result_data <= acc_rdata;
      result_status[1] <= acc_status[1];
    end

  assign result_status[7:2] = 6'd0;
  assign result_status[0] = 1'b0;

  always_ff @(posedge ring_clk)
    if (start | core_reset_seen | ring_rst)
      aborted <= ring_rst ? 1'b0 : core_reset_seen;

  assign access_status = (aborted | core_reset_seen) ? STATUS_ABORTED :
                         result_valid ? result_status : STATUS_BUSY;

  // follow an executed frame through bytes 3 to 7 at the output
  always_ff @(posedge ring_clk)
    if (execute | (|phase) | ring_rst)
      phase <= ring_rst ? 5'd0 : {phase[3:0], execute};

  always_ff @(posedge ring_clk)
    if (execute) begin
      frame_read <= opcode_read;
      frame_write <= opcode_write;
    end

  // fix a read's outcome at byte 3
  assign decided_status = (frame_read | frame_write) ? access_status : STATUS_BAD_OPCODE;

  // Every status code is below 8, so the upper bits are not stored
  always_ff @(posedge ring_clk)
    if (phase[0])
      frame_status[2:0] <= decided_status[2:0];

  assign frame_status[7:3] = 5'd0;

  assign insert = frame_read & (phase[0] ? (access_status == STATUS_OK) : (frame_status == STATUS_OK));

  // replace data and status
  always_comb begin
    out_byte = line_data[LINE-1];
    if (phase[0] & insert)
      out_byte = result_data[7:0];
    if (phase[1] & insert)
      out_byte = result_data[15:8];
    if (phase[2] & insert)
      out_byte = result_data[23:16];
    if (phase[3] & insert)
      out_byte = result_data[31:24];
    if (phase[4])
      out_byte = frame_write ? access_status : frame_status;
  end

  // drive the output
  always_ff @(posedge ring_clk)
    if (line_valid[LINE-1] | ring_out_valid | ring_rst)
      ring_out_valid <= ring_rst ? 1'b0 : line_valid[LINE-1];

  always_ff @(posedge ring_clk)
    if (line_valid[LINE-1] | ring_rst)
      ring_out_data <= ring_rst ? 8'd0 : out_byte;

endmodule
