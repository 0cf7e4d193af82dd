// Context memory

module huambo_context_memory (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0]       tag,
  input  logic             read_next,
  input  logic             write_next,
  input  logic [7:0][63:0] write_banks,
  input  logic [31:0]      write_status,
  output logic             clearing,
  output logic             writing,
  output logic [7:0][63:0] read_banks,
  output logic [5:0]       read_exponent,
  output logic             read_valid,
  output logic [7:0]       read_count
);

  // Clear the status words after reset
  logic [7:0] clear_address;
  logic clear_last;

  assign clear_last = clear_address == 8'd255;

  always_ff @(posedge clk) begin
    if (clearing | rst) begin
      clearing <= rst | ~clear_last;
      clear_address <= rst ? '0 : clear_address + 8'd1;
    end
  end

  // Register the port controls one step ahead
  logic access;
  logic capture;
  logic bank_gate;
  logic status_gate;

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      writing <= 1'b0;
      capture <= 1'b0;
    end else begin
      access <= read_next | write_next;
      writing <= write_next;
      capture <= access & ~writing;
    end
  end

  // Keep the subband of a write
  // The write falls in the step after ctx_wr, which can be step 0 of the next update with a new tag.
  logic [7:0] write_tag;
  logic [7:0] bank_address;

  always_ff @(posedge clk) begin
    if (write_next) begin
      write_tag <= tag;
    end
  end

  assign bank_address = writing ? write_tag : tag;

  // Open the SRAM clocks only for accesses
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_gate <= 1'b1;
      status_gate <= 1'b1;
    end else begin
      bank_gate <= read_next | write_next;
      status_gate <= read_next | write_next | (clearing & ~clear_last);
    end
  end

  // Drive the banks
  logic bank_clock_enable;
  logic bank_select;
  logic [7:0][63:0] bank_data;

  assign bank_clock_enable = bank_gate | rst;
  assign bank_select = access & ~scan_en;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic bank_clk;

    huambo_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_clock_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    huambo_sram_256x64 u_sram (
      .clk   (bank_clk),
      .ce    (bank_select),
      .we    (writing),
      .addr  (bank_address),
      .wdata (write_banks[bank]),
      .rdata (bank_data[bank])
    );
  end

  // Drive the status SRAM
  logic status_clk;
  logic status_clock_enable;
  logic status_select;
  logic status_write;
  logic [7:0] status_address;
  logic [31:0] status_wdata;
  logic [31:0] status_data;

  assign status_clock_enable = status_gate | rst;
  assign status_select = (access | clearing) & ~scan_en;
  assign status_write = writing | clearing;
  assign status_address = clearing ? clear_address : bank_address;
  assign status_wdata = clearing ? 32'd0 : write_status;

  huambo_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  huambo_sram_256x32 u_status_sram (
    .clk   (status_clk),
    .ce    (status_select),
    .we    (status_write),
    .addr  (status_address),
    .wdata (status_wdata),
    .rdata (status_data)
  );

  // Ignore the spare status bits
  logic status_unused;

  assign status_unused = ^{status_data[31:16], status_data[7]};

  // Capture the read in the following cycle
  // The macro output is undefined in any other cycle, so it is sampled only here.
  always_ff @(posedge clk) begin
    if (capture) begin
      read_banks <= bank_data;
      read_exponent <= status_data[5:0];
      read_valid <= status_data[6];
      read_count <= status_data[15:8];
    end
  end

endmodule
