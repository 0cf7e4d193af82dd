// Working file

module huambo_working_file #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         load_address,
  input  logic [LANES-1:0][6:0]        next_address_a,
  input  logic [LANES-1:0][6:0]        next_address_b,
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

  // Read the operands through decoded selects
  // The address halves are decoded to one-hot selects a step ahead, from the word being loaded, so the
  // read is an AND-OR of 16 entries and then of 8 groups, without a wide binary select tree.
  function automatic logic [35:0] select_entry(logic [127:0][35:0] space, logic [7:0] high, logic [15:0] low);
    logic [35:0] value;
    logic [35:0] group;
    value = '0;
    for (int block = 0; block < 8; block++) begin
      group = '0;
      for (int entry = 0; entry < 16; entry++)
        group = group | ({36{low[entry]}} & space[16*block + entry]);
      value = value | ({36{high[block]}} & group);
    end
    return value;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [7:0] high_a;
    logic [15:0] low_a;
    logic [7:0] high_b;
    logic [15:0] low_b;

    always_ff @(posedge clk) begin
      if (load_address) begin
        high_a <= 8'd1 << next_address_a[lane][6:4];
        low_a <= 16'd1 << next_address_a[lane][3:0];
        high_b <= 8'd1 << next_address_b[lane][6:4];
        low_b <= 16'd1 << next_address_b[lane][3:0];
      end
    end

    assign read_data_a[lane] = select_entry(readable, high_a, low_a);
    assign read_data_b[lane] = select_entry(readable, high_b, low_b);
  end

endmodule
