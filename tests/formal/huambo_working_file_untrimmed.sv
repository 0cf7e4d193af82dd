// Working file before the trim

module huambo_working_file_untrimmed #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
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
  output logic [95:0][35:0]            entries,
  output logic [95:0][35:0]            stored
);

  localparam logic [35:0] ONE = 36'h000008000;
  localparam int LAST = 79;

  logic [LAST:2][35:0] storage;
  logic file_clk;
  logic file_enable;
  logic [LANES-1:0][LANES-1:0] match_a;
  logic [LANES-1:0][LANES-1:0] match_b;

  // Hold each lane result for one step before it reaches its entry
  // A result lands in the file one step after the lane rounds it, so the rounding and the fanout to the
  // entries fall in different steps. Reads in between take the held result, which keeps the file as
  // the machine defines it. The held result's entry is decoded as it is taken, so each entry sees a
  // flop of its own rather than a compare on a shared address.
  // The decoded flops load only in reset and while a result arrives or is held, so they stay gated
  // while idle.
  logic [LANES-1:0] pending_valid;
  logic [LANES-1:0][LAST:2] pending_entry;
  logic [LANES-1:0][35:0] pending_data;

  // Gate the whole file at the clock root
  // Every register of the file loads only in a step that loads the operand selects, takes a block,
  // context or result, or holds a result or its read match, so the file's clock can stop in any other
  // step, and the tree below this gate with it. The gate stands at the clock entry, where its clock
  // comes about 250 ps before that of the registers behind its enable, so the enable's few gates of
  // logic have about 600 ps at the slow corner.
  assign file_enable = rst | load_address | load_block | load_context | (|write_valid) | (|pending_valid)
                     | (|match_a) | (|match_b);

  huambo_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (file_enable),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= write_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    for (genvar entry = 2; entry <= LAST; entry++) begin : g_decode
      always_ff @(posedge file_clk) begin
        if (rst || write_valid[lane] || pending_valid[lane]) begin
          pending_entry[lane][entry] <= !rst && write_valid[lane] && write_address[lane] == 7'(entry);
        end
      end
    end

    always_ff @(posedge file_clk) begin
      if (write_valid[lane]) begin
        pending_data[lane] <= write_data[lane];
      end
    end
  end

  // Select the source of each entry
  // At most one source writes an entry in any step, and a block or context load comes after any
  // result still held from the update before.
  for (genvar entry = 2; entry <= LAST; entry++) begin : g_entry
    logic load_enable;
    logic [35:0] load_value;
    logic pending_hit;
    logic [35:0] pending_value;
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

    always_comb begin
      pending_hit = 1'b0;
      pending_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pending_entry[lane][entry]) begin
          pending_hit = 1'b1;
          pending_value = pending_value | pending_data[lane];
        end
      end
    end

    assign write_enable = load_enable | pending_hit;
    assign write_value = load_enable ? load_value : pending_value;
    assign entries[entry] = pending_hit ? pending_value : storage[entry];

    always_ff @(posedge file_clk) begin
      if (write_enable) begin
        storage[entry] <= write_value;
      end
    end
  end

  // Expose the entries as the machine defines them, and as they are stored
  assign entries[0] = '0;
  assign entries[1] = ONE;
  assign entries[95:LAST+1] = '0;
  assign stored[0] = '0;
  assign stored[1] = ONE;
  assign stored[LAST:2] = storage;
  assign stored[95:LAST+1] = '0;

  // Map the read space
  logic [127:0][35:0] readable;

  always_comb begin
    readable = '0;
    readable[1] = ONE;
    readable[LAST:2] = storage;
    for (int slot = 0; slot < 4; slot++) begin
      readable[96 + 4*slot] = {19'd0, slot_m_r[slot]};
      readable[97 + 4*slot] = {19'd0, slot_m_q[slot]};
      readable[98 + 4*slot] = {19'd0, slot_sqrt[slot]};
      readable[99 + 4*slot] = slot_zero[slot] ? ONE : 36'd0;
    end
  end

  // Read the operands through decoded selects
  // The address halves are decoded to one-hot selects a step ahead, from the word being loaded, so the
  // read is an AND-OR of 16 entries and then of 8 groups, without a wide binary select tree. A result
  // held for its entry is matched against the address a step ahead too. Each group of 16 entries has
  // its own copy of the low select, because one copy fanned out to 288 gates across the file and
  // missed setup by 121 ps at the slow corner. Synthesis keeps the copies apart.
  function automatic logic [35:0] select_entry(logic [127:0][35:0] space, logic [7:0] high, logic [7:0][15:0] low);
    logic [35:0] value;
    logic [35:0] group;
    value = '0;
    for (int block = 0; block < 8; block++) begin
      group = '0;
      for (int entry = 0; entry < 16; entry++)
        group = group | ({36{low[block][entry]}} & space[16*block + entry]);
      value = value | ({36{high[block]}} & group);
    end
    return value;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [7:0] high_a;
    logic [7:0][15:0] low_a_copy;
    logic [7:0] high_b;
    logic [7:0][15:0] low_b_copy;
    logic [35:0] held_a;
    logic [35:0] held_b;

    always_ff @(posedge file_clk) begin
      for (int source = 0; source < LANES; source++) begin
        match_a[lane][source] <= write_valid[source] && write_address[source] == next_address_a[lane];
        match_b[lane][source] <= write_valid[source] && write_address[source] == next_address_b[lane];
      end
    end

    always_comb begin
      held_a = '0;
      held_b = '0;
      for (int source = 0; source < LANES; source++) begin
        held_a = held_a | ({36{match_a[lane][source]}} & pending_data[source]);
        held_b = held_b | ({36{match_b[lane][source]}} & pending_data[source]);
      end
    end

    always_ff @(posedge file_clk) begin
      if (load_address) begin
        high_a <= 8'd1 << next_address_a[lane][6:4];
        low_a_copy <= {8{16'd1 << next_address_a[lane][3:0]}};
        high_b <= 8'd1 << next_address_b[lane][6:4];
        low_b_copy <= {8{16'd1 << next_address_b[lane][3:0]}};
      end
    end

    assign read_data_a[lane] = (|match_a[lane]) ? held_a : select_entry(readable, high_a, low_a_copy);
    assign read_data_b[lane] = (|match_b[lane]) ? held_b : select_entry(readable, high_b, low_b_copy);
  end

endmodule
