// Update engine

module huambo_engine #(
  parameter int LANES = 3
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         blk_valid,
  input  logic [511:0] blk_data,
  input  logic [7:0]   blk_tag,
  input  logic [15:0]  sqrt_lambda,
  output logic         engine_idle,
  output logic         out_pending,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_tag,
  output logic         update_done,
  input  logic         est_rsq_req,
  input  logic [39:0]  est_rsq_arg,
  output logic         est_rsq_grant,
  output logic         est_rsq_valid,
  output logic [17:0]  est_rsq_m_r,
  output logic [17:0]  est_rsq_m_q,
  output logic [7:0]   est_rsq_s_r,
  output logic [7:0]   est_rsq_s_q
);

  localparam int WIDTH = 35 * LANES + 14;
  localparam int CONTROL = 35 * LANES;

  // Sequence the schedule
  logic running;
  logic start;
  logic context_step;
  logic clearing;
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] issue_word;
  logic load_word;
  logic [LANES-1:0][6:0] next_address_a;
  logic [LANES-1:0][6:0] next_address_b;
  logic [WIDTH-1:0] next_word;

  huambo_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk            (core_clk),
    .rst            (rst),
    .blk_valid      (blk_valid),
    .clearing       (clearing),
    .engine_idle    (engine_idle),
    .running        (running),
    .start          (start),
    .context_step   (context_step),
    .word           (word),
    .issue_word     (issue_word),
    .load_word      (load_word),
    .next_address_a (next_address_a),
    .next_address_b (next_address_b),
    .next_word      (next_word)
  );

  // Decode the unit fields
  logic rsq_issue;
  logic [2:0] rsq_lane;
  logic [1:0] rsq_slot;
  logic [1:0] exp_operation;
  logic [2:0] exp_lane;
  logic context_write;

  assign rsq_issue = issue_word[CONTROL];
  assign rsq_lane = word[CONTROL+3:CONTROL+1];
  assign rsq_slot = word[CONTROL+5:CONTROL+4];
  assign exp_operation = issue_word[CONTROL+7:CONTROL+6];
  assign exp_lane = word[CONTROL+10:CONTROL+8];
  assign context_write = issue_word[CONTROL+11];

  // Working file
  logic [LANES-1:0][35:0] read_data_a;
  logic [LANES-1:0][35:0] read_data_b;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][6:0] write_address;
  logic [LANES-1:0][35:0] write_data;
  logic [16:0][35:0] block_values;
  logic [23:0][35:0] context_values;
  logic [3:0][16:0] slot_m_r;
  logic [3:0][16:0] slot_m_q;
  logic [3:0][16:0] slot_sqrt;
  logic [3:0] slot_zero;
  logic [95:0][35:0] entries;
  logic [95:0][35:0] stored;

  huambo_working_file #(
    .LANES (LANES)
  ) u_working_file (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .busy           (running | blk_valid),
    .load_address   (load_word),
    .next_address_a (next_address_a),
    .next_address_b (next_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .load_block     (start),
    .block_values   (block_values),
    .load_context   (context_step),
    .context_values (context_values),
    .slot_m_r       (slot_m_r),
    .slot_m_q       (slot_m_q),
    .slot_sqrt      (slot_sqrt),
    .slot_zero      (slot_zero),
    .entries        (entries),
    .stored         (stored)
  );

  // Shift sources as they stand in the next step
  logic [3:0][7:0] next_shift_r;
  logic [3:0][7:0] next_shift_q;
  logic [7:0] next_shift_block_r;
  logic [7:0] next_shift_block_x;
  logic [15:0][7:0] next_shift;

  always_comb begin
    next_shift = '0;
    for (int slot = 0; slot < 4; slot++) begin
      next_shift[1 + 2*slot] = next_shift_r[slot];
      next_shift[2 + 2*slot] = next_shift_q[slot];
    end
    next_shift[9] = next_shift_block_r;
    next_shift[10] = next_shift_block_x;
  end

  // Lanes
  logic [LANES-1:0][39:0] accumulator_i;
  logic [LANES-1:0] lane_gate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BASE = 35 * lane;
    logic lane_clk;
    logic issue;
    logic busy;

    assign issue = issue_word[BASE];

    always_ff @(posedge core_clk) begin
      if (rst) begin
        lane_gate[lane] <= 1'b1;
      end else begin
        lane_gate[lane] <= next_word[BASE] | issue | busy;
      end
    end

    // Open the gate directly for an operation in step 0, which no lookahead can announce
    huambo_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (lane_gate[lane] | issue | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    huambo_lane u_lane (
      .clk            (lane_clk),
      .rst            (rst),
      .issue          (issue),
      .operand_a      (read_data_a[lane]),
      .operand_b      (read_data_b[lane]),
      .conjugate      (word[BASE+15]),
      .negate         (word[BASE+16]),
      .accumulate     (word[BASE+17]),
      .write_back     (word[BASE+18]),
      .destination    (word[BASE+25:BASE+19]),
      .shift_select   (word[BASE+29:BASE+26]),
      .shift_constant (word[BASE+34:BASE+30]),
      .next_shift     (next_shift),
      .busy           (busy),
      .accumulator_i  (accumulator_i[lane]),
      .result_valid   (write_valid[lane]),
      .result_address (write_address[lane]),
      .result         (write_data[lane])
    );
  end

  // Select the lane read by each unit
  // The reciprocal square root takes its lane through a one-hot select registered a step ahead from
  // the lookahead word, because its argument path continues into the normalization. Only a first word
  // that issues a pass would add a select from the block handshake. The schedule issues no pass from
  // lane RSQ_LANES or above, which the generator gives with the ROM, so those lanes have no stored
  // select.
  localparam int RSQ_LANES = huambo_schedule_pkg::RSQ_LANES;

  logic [RSQ_LANES-1:0] rsq_select_next;
  logic [RSQ_LANES-1:0] rsq_select_ahead;
  logic [LANES-1:0] rsq_select;
  logic [39:0] rsq_argument;
  logic [39:0] exp_accumulator;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    if (lane < RSQ_LANES) begin : g_stored
      assign rsq_select_next[lane] = next_word[CONTROL] & (next_word[CONTROL+3:CONTROL+1] == 3'(lane));
      assign rsq_select[lane] = rsq_select_ahead[lane] | (~running & rsq_issue & (rsq_lane == 3'(lane)));
    end else begin : g_unused
      assign rsq_select[lane] = ~running & rsq_issue & (rsq_lane == 3'(lane));
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rsq_select_ahead <= '0;
    end else begin
      rsq_select_ahead <= rsq_select_next;
    end
  end

  always_comb begin
    rsq_argument = (|rsq_select) ? 40'd0 : est_rsq_arg;
    exp_accumulator = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rsq_argument = rsq_argument | ({40{rsq_select[lane]}} & accumulator_i[lane]);
      if (exp_lane == 3'(lane))
        exp_accumulator = accumulator_i[lane];
    end
  end

  // Reciprocal square root
  logic rsq_gate;
  logic rsq_clk;
  logic rsq_start;
  logic rsq_busy;

  assign est_rsq_grant = est_rsq_req & rsq_gate & ~rsq_issue;
  assign rsq_start = rsq_issue | est_rsq_grant;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rsq_gate <= 1'b1;
    end else begin
      rsq_gate <= next_word[CONTROL] | est_rsq_req | rsq_start | rsq_busy;
    end
  end

  huambo_clock_gate u_rsq_gate (
    .clk         (core_clk),
    .enable      (rsq_gate | rsq_issue | rst),
    .test_enable (scan_en),
    .gated_clk   (rsq_clk)
  );

  huambo_rsqrt u_rsqrt (
    .clk               (rsq_clk),
    .rst               (rst),
    .start             (rsq_start),
    .start_estimator   (~rsq_issue),
    .start_slot        (rsq_slot),
    .argument          (rsq_argument),
    .busy              (rsq_busy),
    .slot_m_r          (slot_m_r),
    .slot_m_q          (slot_m_q),
    .slot_sqrt         (slot_sqrt),
    .slot_zero         (slot_zero),
    .next_shift_r      (next_shift_r),
    .next_shift_q      (next_shift_q),
    .estimator_valid   (est_rsq_valid),
    .estimator_m_r     (est_rsq_m_r),
    .estimator_m_q     (est_rsq_m_q),
    .estimator_shift_r (est_rsq_s_r),
    .estimator_shift_q (est_rsq_s_q)
  );

  // Exponent unit
  logic [7:0][63:0] read_banks;
  logic [5:0] stored_exponent;
  logic context_valid;
  logic [7:0] stored_count;
  logic [5:0] exponent_new;

  huambo_exponent_unit u_exponent (
    .clk          (core_clk),
    .rst          (rst),
    .clear        (start),
    .load_old     (context_step),
    .old_value    (context_valid ? stored_exponent : 6'd0),
    .operation    (exp_operation),
    .accumulator  (exp_accumulator),
    .exponent_new (exponent_new),
    .next_shift_r (next_shift_block_r),
    .next_shift_x (next_shift_block_x)
  );

  // Load the snapshot rows and sqrt(lambda)
  function automatic logic [17:0] widen(logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  assign block_values[0] = {18'd0, widen(sqrt_lambda)};

  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    for (genvar chain = 0; chain < 4; chain++) begin : g_chain
      logic [31:0] sample;

      assign sample = blk_data[128*beat + 32*chain +: 32];
      assign block_values[1 + 4*beat + chain] = {18'd0 - widen(sample[31:16]), widen(sample[15:0])};
    end
  end

  // Load the stored rows and eigenvectors
  localparam logic [35:0] ONE = 36'h000008000;

  logic [15:0] diagonal [4];
  logic [31:0] upper [4][4];
  logic [31:0] stored_v [4][2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      diagonal[i] = read_banks[0][16*i +: 16];
      for (int j = 0; j < 4; j++)
        upper[i][j] = '0;
    end
    upper[0][1] = read_banks[1][31:0];
    upper[0][2] = read_banks[1][63:32];
    upper[0][3] = read_banks[2][31:0];
    upper[1][2] = read_banks[2][63:32];
    upper[1][3] = read_banks[3][31:0];
    upper[2][3] = read_banks[3][63:32];
    for (int i = 0; i < 2; i++) begin
      stored_v[i][0] = read_banks[4][32*i +: 32];
      stored_v[2 + i][0] = read_banks[5][32*i +: 32];
      stored_v[i][1] = read_banks[6][32*i +: 32];
      stored_v[2 + i][1] = read_banks[7][32*i +: 32];
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (!context_valid || i > j)
          context_values[4*i + j] = '0;
        else if (i == j)
          context_values[4*i + j] = {18'd0, widen(diagonal[i])};
        else
          context_values[4*i + j] = {widen(upper[i][j][31:16]), widen(upper[i][j][15:0])};
      end
      for (int j = 0; j < 2; j++) begin
        if (context_valid)
          context_values[16 + 2*i + j] = {widen(stored_v[i][j][31:16]), widen(stored_v[i][j][15:0])};
        else if (i == j)
          context_values[16 + 2*i + j] = ONE;
        else
          context_values[16 + 2*i + j] = '0;
      end
    end
  end

  // Saturate the working entries for storage and output
  function automatic logic [15:0] narrow(logic [17:0] value);
    logic [15:0] result;
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111)
      result = value[15:0];
    else if (value[17])
      result = 16'h8000;
    else
      result = 16'h7fff;
    return result;
  endfunction

  function automatic logic [31:0] narrow_complex(logic [35:0] value);
    return {narrow(value[35:18]), narrow(value[17:0])};
  endfunction

  function automatic logic [17:0] diagonal_entry(logic [95:0][35:0] file, int index);
    logic [17:0] entry;
    entry = 18'(file[3 + 5*index]);
    return entry;
  endfunction

  function automatic logic [35:0] matrix_entry(logic [95:0][35:0] file, int row, int column);
    return file[3 + 4*row + column];
  endfunction

  function automatic logic [35:0] vector_entry(logic [95:0][35:0] file, int row, int column);
    return file[35 + 2*row + column];
  endfunction

  // Write the context one step after ctx_wr
  // The file's own entries in that step hold exactly the values of the ctx_wr step, because a result
  // of that step is still held for its entry. The exponent is taken in the ctx_wr step itself.
  logic [7:0][63:0] write_banks;
  logic [31:0] write_status;
  logic [5:0] write_exponent;

  always_ff @(posedge core_clk) begin
    if (context_write) begin
      write_exponent <= exponent_new;
    end
  end

  assign write_banks[0] = {narrow(diagonal_entry(stored, 3)), narrow(diagonal_entry(stored, 2)),
                           narrow(diagonal_entry(stored, 1)), narrow(diagonal_entry(stored, 0))};
  assign write_banks[1] = {narrow_complex(matrix_entry(stored, 0, 2)), narrow_complex(matrix_entry(stored, 0, 1))};
  assign write_banks[2] = {narrow_complex(matrix_entry(stored, 1, 2)), narrow_complex(matrix_entry(stored, 0, 3))};
  assign write_banks[3] = {narrow_complex(matrix_entry(stored, 2, 3)), narrow_complex(matrix_entry(stored, 1, 3))};
  assign write_banks[4] = {narrow_complex(vector_entry(stored, 1, 0)), narrow_complex(vector_entry(stored, 0, 0))};
  assign write_banks[5] = {narrow_complex(vector_entry(stored, 3, 0)), narrow_complex(vector_entry(stored, 2, 0))};
  assign write_banks[6] = {narrow_complex(vector_entry(stored, 1, 1)), narrow_complex(vector_entry(stored, 0, 1))};
  assign write_banks[7] = {narrow_complex(vector_entry(stored, 3, 1)), narrow_complex(vector_entry(stored, 2, 1))};

  assign write_status = {16'd0, context_valid ? stored_count + 8'd1 : 8'd1, 2'b01, write_exponent};

  huambo_context_memory u_context (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tag          (blk_tag),
    .read_next    (start),
    .write_next   (context_write),
    .write_banks  (write_banks),
    .write_status (write_status),
    .clearing     (clearing),
    .writing      (update_done),
    .read_banks   (read_banks),
    .read_exponent (stored_exponent),
    .read_valid    (context_valid),
    .read_count    (stored_count)
  );

  // Hand the eigenvectors to the output stage
  assign out_pending = next_word[CONTROL+12];
  assign out_valid = issue_word[CONTROL+12];
  assign out_tag = blk_tag;

  for (genvar row = 0; row < 4; row++) begin : g_out
    assign out_data[32*row +: 32] = narrow_complex(vector_entry(entries, row, 0));
    assign out_data[128 + 32*row +: 32] = narrow_complex(vector_entry(entries, row, 1));
  end

endmodule
