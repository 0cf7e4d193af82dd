// Working file hold check

module working_file_hold (
  input logic                  clk,
  input logic                  rst,
  input logic                  busy,
  input logic                  load_address,
  input logic [2:0][6:0]       next_address_a,
  input logic [2:0][6:0]       next_address_b,
  input logic [2:0]            write_valid,
  input logic [2:0][6:0]       write_address,
  input logic [2:0][35:0]      write_data,
  input logic                  load_block,
  input logic [16:0][35:0]     block_values,
  input logic                  load_context,
  input logic [23:0][35:0]     context_values,
  input logic [3:0][16:0]      slot_m_r,
  input logic [3:0][16:0]      slot_m_q,
  input logic [3:0][16:0]      slot_sqrt,
  input logic [3:0]            slot_zero
);

  logic [2:0][35:0] read_data_a;
  logic [2:0][35:0] read_data_b;
  logic [95:0][35:0] entries;
  logic [95:0][35:0] stored;

  // Clock every register in every cycle
  huambo_working_file #(
    .LANES (3)
  ) u_file (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b1),
    .busy           (busy),
    .load_address   (load_address),
    .next_address_a (next_address_a),
    .next_address_b (next_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .load_block     (load_block),
    .block_values   (block_values),
    .load_context   (load_context),
    .context_values (context_values),
    .slot_m_r       (slot_m_r),
    .slot_m_q       (slot_m_q),
    .slot_sqrt      (slot_sqrt),
    .slot_zero      (slot_zero),
    .entries        (entries),
    .stored         (stored)
  );

  // Load the selects and a block only while busy
  // The engine loads the selects with running, a block start or a reset, and starts only on a block
  // offer, while busy is the OR of running and the offer.
  always_comb begin
    assume (!(load_address || load_block) || busy || rst);
  end

  // Note the first reset edge
  logic reset_seen = 1'b0;
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

  // Tie each held result's decoded entry to its valid flag
  // Induction needs this, and it holds only after a reset: a decoded entry flop that powers up set
  // with its valid flag clear would write its entry while the gate is closed.
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    always_comb begin
      if (reset_seen) begin
        assert (u_file.pending_valid[lane] || u_file.pending_entry[lane] == '0);
      end
    end
  end

  // Check that a closed gate stops nothing that would change
  always_ff @(posedge clk) begin
    if (checking && !$past(u_file.file_enable)) begin
      assert (u_file.storage == $past(u_file.storage));
      assert (u_file.pending_valid == $past(u_file.pending_valid));
      assert (u_file.pending_entry == $past(u_file.pending_entry));
      assert (u_file.pending_data == $past(u_file.pending_data));
      assert (u_file.match_a == $past(u_file.match_a));
      assert (u_file.match_b == $past(u_file.match_b));
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_select
    always_ff @(posedge clk) begin
      if (checking && !$past(u_file.file_enable)) begin
        assert (u_file.g_read[lane].high_a == $past(u_file.g_read[lane].high_a));
        assert (u_file.g_read[lane].low_a_copy == $past(u_file.g_read[lane].low_a_copy));
        assert (u_file.g_read[lane].high_b == $past(u_file.g_read[lane].high_b));
        assert (u_file.g_read[lane].low_b_copy == $past(u_file.g_read[lane].low_b_copy));
      end
    end
  end

endmodule
