// Working file trim miter

module huambo_working_file_trim_miter #(
  parameter int LANES = 3,
  parameter bit ENGINE_LOADS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   load_address,
  input  logic [LANES-1:0][6:0]  next_address_a,
  input  logic [LANES-1:0][6:0]  next_address_b,
  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][6:0]  write_address,
  input  logic [LANES-1:0][35:0] write_data,
  input  logic                   load_block,
  input  logic [16:0][35:0]      block_values,
  input  logic                   load_context,
  input  logic [23:0][35:0]      context_values,
  input  logic [3:0][16:0]       slot_m_r,
  input  logic [3:0][16:0]       slot_m_q,
  input  logic [3:0][16:0]       slot_sqrt,
  input  logic [3:0]             slot_zero,
  input  logic [LANES-1:0][8:0]  write_step,
  input  logic [LANES-1:0][8:0]  read_step_a,
  input  logic [LANES-1:0][8:0]  read_step_b
);

  localparam int WIDTH = 35 * LANES + 14;

  logic [LANES-1:0][35:0] old_read_a;
  logic [LANES-1:0][35:0] old_read_b;
  logic [95:0][35:0] old_entries;
  logic [95:0][35:0] old_stored;
  logic [LANES-1:0][35:0] new_read_a;
  logic [LANES-1:0][35:0] new_read_b;
  logic [95:0][35:0] new_entries;
  logic [95:0][35:0] new_stored;

  // Both working files on the same inputs
  huambo_working_file_untrimmed #(
    .LANES (LANES)
  ) old_file (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load_address   (load_address),
    .next_address_a (next_address_a),
    .next_address_b (next_address_b),
    .read_data_a    (old_read_a),
    .read_data_b    (old_read_b),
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
    .entries        (old_entries),
    .stored         (old_stored)
  );

  huambo_working_file #(
    .LANES (LANES)
  ) new_file (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load_address   (load_address),
    .next_address_a (next_address_a),
    .next_address_b (next_address_b),
    .read_data_a    (new_read_a),
    .read_data_b    (new_read_b),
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
    .entries        (new_entries),
    .stored         (new_stored)
  );

  // Look up the schedule words that the solver picks
  // Each lane's write and read addresses must appear in the matching field of some word of the ROM,
  // so the sets come from the ROM itself and not from the package under test.
  logic [LANES-1:0] write_allowed;
  logic [LANES-1:0] read_allowed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_schedule
    localparam int BASE = 35 * lane;
    logic [WIDTH-1:0] write_word;
    logic [WIDTH-1:0] read_word_a;
    logic [WIDTH-1:0] read_word_b;

    huambo_schedule_rom u_write (
      .step (write_step[lane]),
      .word (write_word)
    );

    huambo_schedule_rom u_read_a (
      .step (read_step_a[lane]),
      .word (read_word_a)
    );

    huambo_schedule_rom u_read_b (
      .step (read_step_b[lane]),
      .word (read_word_b)
    );

    assign write_allowed[lane] = write_word[BASE] && write_word[BASE+18]
                               && write_word[BASE+25:BASE+19] == write_address[lane];
    assign read_allowed[lane] = read_word_a[BASE+7:BASE+1] == next_address_a[lane]
                              && read_word_b[BASE+14:BASE+8] == next_address_b[lane];
  end

  // Mark the first solver step
  // The clock gates become enables of their flops before the proof, so every solver step is one clock
  // cycle. The first step is a reset cycle.
  logic initial_step;

  huambo_formal_step u_step (
    .initial_step (initial_step)
  );

  // Constrain the inputs to what the engine drives
  // The engine forms sqrt(lambda) with a zero imaginary part, and the context load with zeros below
  // the diagonal of A and a zero imaginary part on it. ENGINE_LOADS = 0 drops these, as a bad input.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      assume (!write_valid[lane] || write_allowed[lane]);
      assume (read_allowed[lane]);
    end
    assume (!rst || load_address);
    if (ENGINE_LOADS) begin
      assume (block_values[0][35:18] == '0);
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < row; column++)
          assume (context_values[4*row + column] == '0);
        assume (context_values[5*row][35:18] == '0);
      end
    end
  end

  // Start both files from one power-up state
  // The registers that both files keep start equal, and the untrimmed file's extra flops and parts
  // start at the constant that the trimmed file ties them to. The storage has no reset, so its
  // power-up content is arbitrary in either file.
  always_comb begin
    if (initial_step) begin
      assume (rst);
      assume (old_stored == new_stored);
      assume (old_file.pending_entry == new_file.pending_entry);
      assume (old_file.pending_data == new_file.pending_data);
    end
  end

  // Compare the outputs and the state that both files keep
  // The state comparisons cover every register, so the induction closes after one step.
  always_comb begin
    if (!initial_step) begin
      assert (old_read_a == new_read_a);
      assert (old_read_b == new_read_b);
      assert (old_entries == new_entries);
      assert (old_stored == new_stored);
      assert (old_file.pending_valid == new_file.pending_valid);
      assert (old_file.pending_entry == new_file.pending_entry);
      assert (old_file.pending_data == new_file.pending_data);
      assert (old_file.match_a == new_file.match_a);
      assert (old_file.match_b == new_file.match_b);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_selects
    always_comb begin
      if (!initial_step) begin
        assert (old_file.g_read[lane].high_a == new_file.g_read[lane].high_a);
        assert (old_file.g_read[lane].low_a_copy == new_file.g_read[lane].low_a_copy);
        assert (old_file.g_read[lane].high_b == new_file.g_read[lane].high_b);
        assert (old_file.g_read[lane].low_b_copy == new_file.g_read[lane].low_b_copy);
      end
    end
  end

endmodule
