// Configuration register file

module huambo_register_file (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [7:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic [7:0]  acc_status,
  output logic [15:0] sqrt_lambda,
  output logic        cal_enable,
  output logic [3:0]  cal_window_log2,
  output logic [95:0] coef_active,
  input  logic        update_done,
  input  logic        block_dropped,
  input  logic        lb_overrun,
  input  logic        cal_done,
  input  logic [95:0] coef_measured
);

  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h02;

  localparam logic [31:0] IDENTITY = 32'h4852_4246;
  localparam logic [31:0] UNITY = 32'h0000_4000;
  localparam logic [15:0] LAMBDA_DEFAULT = 16'h7D6A;
  localparam logic [3:0] WINDOW_DEFAULT = 4'd6;
  localparam logic [3:0] WINDOW_MIN = 4'd4;
  localparam logic [3:0] WINDOW_MAX = 4'd7;

  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_SQRT_LAMBDA = 6'h02;
  localparam logic [5:0] WORD_CAL_WINDOW = 6'h03;
  localparam logic [5:0] WORD_COEF1 = 6'h04;
  localparam logic [5:0] WORD_COEF2 = 6'h05;
  localparam logic [5:0] WORD_COEF3 = 6'h06;
  localparam logic [5:0] WORD_MEAS1 = 6'h07;
  localparam logic [5:0] WORD_MEAS2 = 6'h08;
  localparam logic [5:0] WORD_MEAS3 = 6'h09;
  localparam logic [5:0] WORD_UPDATES = 6'h0A;
  localparam logic [5:0] WORD_DROPPED = 6'h0B;
  localparam logic [5:0] WORD_STATUS = 6'h0C;
  localparam logic [5:0] WORD_SCRATCH = 6'h0D;

  logic [5:0]  word;
  logic        aligned;
  logic        readable;
  logic        writable;
  logic        write;
  logic [31:0] read_value;
  logic [3:0]  window_value;
  logic        coef_source;
  logic [31:0] coef1;
  logic [31:0] coef2;
  logic [31:0] coef3;
  logic [95:0] measured;
  logic [31:0] updates;
  logic [31:0] dropped;
  logic        overrun;
  logic [7:0]  cal_count;
  logic [31:0] scratch;
  logic        clear_overrun;
  logic        clear_count;

  // decode the address
  assign word = acc_addr[7:2];
  assign aligned = acc_addr[1:0] == 2'b00;
  assign write = acc_req & acc_write & aligned;

  always_comb begin
    readable = aligned;
    writable = aligned;
    read_value = 32'd0;
    case (word)
      WORD_ID: begin
        read_value = IDENTITY;
        writable = 1'b0;
      end
      WORD_CONTROL:
        read_value = {30'd0, coef_source, cal_enable};
      WORD_SQRT_LAMBDA:
        read_value = {16'd0, sqrt_lambda};
      WORD_CAL_WINDOW:
        read_value = {28'd0, cal_window_log2};
      WORD_COEF1:
        read_value = coef1;
      WORD_COEF2:
        read_value = coef2;
      WORD_COEF3:
        read_value = coef3;
      WORD_MEAS1: begin
        read_value = measured[31:0];
        writable = 1'b0;
      end
      WORD_MEAS2: begin
        read_value = measured[63:32];
        writable = 1'b0;
      end
      WORD_MEAS3: begin
        read_value = measured[95:64];
        writable = 1'b0;
      end
      WORD_UPDATES: begin
        read_value = updates;
        writable = 1'b0;
      end
      WORD_DROPPED: begin
        read_value = dropped;
        writable = 1'b0;
      end
      WORD_STATUS:
        read_value = {16'd0, cal_count, 7'd0, overrun};
      WORD_SCRATCH:
        read_value = scratch;
      default: begin
        readable = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // answer the access
  always_ff @(posedge core_clk)
    if (acc_req | acc_ack | rst)
      acc_ack <= rst ? 1'b0 : acc_req;

  always_ff @(posedge core_clk)
    if (acc_req & !acc_write)
      acc_rdata <= read_value;

  // The two codes differ in bit 1 alone, so only that bit is stored
  always_ff @(posedge core_clk)
    if (acc_req)
      acc_status[1] <= (acc_write ? writable : readable) ? STATUS_OK[1] : STATUS_BAD_ADDRESS[1];

  assign acc_status[7:2] = STATUS_OK[7:2];
  assign acc_status[0] = STATUS_OK[0];

  // write the control fields
  always_ff @(posedge core_clk)
    if ((write & (word == WORD_CONTROL)) | rst) begin
      cal_enable <= rst ? 1'b0 : acc_wdata[0];
      coef_source <= rst ? 1'b0 : acc_wdata[1];
    end

  always_ff @(posedge core_clk)
    if ((write & (word == WORD_SQRT_LAMBDA)) | rst)
      sqrt_lambda <= rst ? LAMBDA_DEFAULT : acc_wdata[15:0];

  // limit the window to 4 to 7
  assign window_value = (acc_wdata[3:0] < WINDOW_MIN) ? WINDOW_MIN :
                        (acc_wdata[3:0] > WINDOW_MAX) ? WINDOW_MAX : acc_wdata[3:0];

  always_ff @(posedge core_clk)
    if ((write & (word == WORD_CAL_WINDOW)) | rst)
      cal_window_log2 <= rst ? WINDOW_DEFAULT : window_value;

  // write the manual coefficients
  always_ff @(posedge core_clk)
    if ((write & (word == WORD_COEF1)) | rst)
      coef1 <= rst ? UNITY : acc_wdata;

  always_ff @(posedge core_clk)
    if ((write & (word == WORD_COEF2)) | rst)
      coef2 <= rst ? UNITY : acc_wdata;

  always_ff @(posedge core_clk)
    if ((write & (word == WORD_COEF3)) | rst)
      coef3 <= rst ? UNITY : acc_wdata;

  // store the measured coefficients
  always_ff @(posedge core_clk)
    if (cal_done | rst)
      measured <= rst ? {UNITY, UNITY, UNITY} : coef_measured;

  assign coef_active = coef_source ? measured : {coef3, coef2, coef1};

  // count events
  always_ff @(posedge core_clk)
    if (update_done | rst)
      updates <= rst ? 32'd0 : updates + 32'd1;

  always_ff @(posedge core_clk)
    if (block_dropped | rst)
      dropped <= rst ? 32'd0 : dropped + 32'd1;

  // Status fields clear on a written 1, and an event in the same cycle wins over the clear.
  assign clear_overrun = write & (word == WORD_STATUS) & acc_wdata[0];
  assign clear_count = write & (word == WORD_STATUS) & (|acc_wdata[15:8]);

  always_ff @(posedge core_clk)
    if (lb_overrun | clear_overrun | rst)
      overrun <= rst ? 1'b0 : lb_overrun;

  always_ff @(posedge core_clk)
    if (cal_done | clear_count | rst)
      cal_count <= rst ? 8'd0 : clear_count ? {7'd0, cal_done} : cal_count + 8'd1;

  // write the scratch register
  always_ff @(posedge core_clk)
    if ((write & (word == WORD_SCRATCH)) | rst)
      scratch <= rst ? 32'd0 : acc_wdata;

endmodule
