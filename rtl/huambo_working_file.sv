// Working file

module huambo_working_file #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic [LANES-1:0][6:0]        read_address_a,
  input  logic [LANES-1:0][6:0]        read_address_b,
  output logic [LANES-1:0][35:0]       read_data_a,
  output logic [LANES-1:0][35:0]       read_data_b,
  input  logic [LANES-1:0]             write_valid,
  input  logic [LANES-1:0][6:0]        write_address,
  input  logic [LANES-1:0][35:0]       write_data,
  input  logic                         load_block,
  input  logic [16:0][35:0]            block_values,
  input  logic                         load_context,
  input  logic [23:0][35:0]            context_values,
  input  logic [3:0][16:0]             slot_m_r,
  input  logic [3:0][16:0]             slot_m_q,
  input  logic [3:0][16:0]             slot_sqrt,
  input  logic [3:0]                   slot_zero,
  output logic [95:0][35:0]            entries
);

  localparam logic [35:0] ONE = 36'h000008000;
  localparam int LAST = 79;

  logic [LAST:2][35:0] storage;

  // Select the source of each entry
  for (genvar entry = 2; entry <= LAST; entry++) begin : g_entry
    logic load_enable;
    logic [35:0] load_value;
    logic write_enable;
    logic [35:0] write_value;

    if (entry == 2) begin : g_lambda
      assign load_enable = load_block;
      assign load_value = block_values[0];
    end else if (entry <= 18) begin : g_stored_rows
      assign load_enable = load_context;
      assign load_value = context_values[entry-3];
    end else if (entry <= 34) begin : g_snapshot_rows
      assign load_enable = load_block;
      assign load_value = block_values[entry-18];
    end else if (entry <= 42) begin : g_eigenvectors
      assign load_enable = load_context;
      assign load_value = context_values[entry-19];
    end else begin : g_general
      assign load_enable = 1'b0;
      assign load_value = '0;
    end

    // Merge the sources, of which at most one writes an entry in any step
    always_comb begin
      write_enable = load_enable;
      write_value = {36{load_enable}} & load_value;
      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane] && write_address[lane] == 7'(entry)) begin
          write_enable = 1'b1;
          write_value = write_value | write_data[lane];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_enable) begin
        storage[entry] <= write_value;
      end
    end
  end

  // Expose the entries
  assign entries[0] = '0;
  assign entries[1] = ONE;
  assign entries[LAST:2] = storage;
  assign entries[95:LAST+1] = '0;

  // Map the read space
  logic [127:0][35:0] readable;

  always_comb begin
    readable = '0;
    readable[95:0] = entries;
    for (int slot = 0; slot < 4; slot++) begin
      readable[96 + 4*slot] = {19'd0, slot_m_r[slot]};
      readable[97 + 4*slot] = {19'd0, slot_m_q[slot]};
      readable[98 + 4*slot] = {19'd0, slot_sqrt[slot]};
      readable[99 + 4*slot] = slot_zero[slot] ? ONE : 36'd0;
    end
  end

  // Read the operands
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign read_data_a[lane] = readable[read_address_a[lane]];
    assign read_data_b[lane] = readable[read_address_b[lane]];
  end

endmodule
