// Reciprocal square root

module huambo_rsqrt (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic              start_estimator,
  input  logic [1:0]        start_slot,
  input  logic [39:0]       argument,
  output logic              busy,
  output logic [3:0][16:0]  slot_m_r,
  output logic [3:0][16:0]  slot_m_q,
  output logic [3:0][16:0]  slot_sqrt,
  output logic [3:0]        slot_zero,
  output logic [3:0][7:0]   next_shift_r,
  output logic [3:0][7:0]   next_shift_q,
  output logic              estimator_valid,
  output logic [17:0]       estimator_m_r,
  output logic [17:0]       estimator_m_q,
  output logic [7:0]        estimator_shift_r,
  output logic [7:0]        estimator_shift_q
);

  // Build the seed tables
  // SEED[i] rounds 2^19 / sqrt(i + 0.5), so it is the largest m with (2m - 1)^2 (2i + 1) <= 2^41.
  function automatic logic [64*17-1:0] seed_table();
    logic [64*17-1:0] table_bits;
    longint low;
    longint high;
    longint middle;
    table_bits = '0;
    for (int index = 16; index < 64; index++) begin
      low = 1;
      high = 64'd1 << 18;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if ((2 * middle - 1) * (2 * middle - 1) * (2 * index + 1) <= (64'd1 << 41))
          low = middle;
        else
          high = middle - 1;
      end
      table_bits[index*17 +: 17] = low[16:0];
    end
    return table_bits;
  endfunction

  // Square of the seed in the first Newton step, (SEED^2 + 2^9) >> 10
  function automatic logic [64*24-1:0] square_table();
    logic [64*17-1:0] seeds;
    logic [64*24-1:0] table_bits;
    longint seed;
    logic [23:0] square;
    seeds = seed_table();
    table_bits = '0;
    for (int index = 16; index < 64; index++) begin
      seed = longint'(seeds[index*17 +: 17]);
      square = 24'((seed * seed + 512) >> 10);
      table_bits[index*24 +: 24] = square;
    end
    return table_bits;
  endfunction

  localparam logic [64*17-1:0] SEED_TABLE = seed_table();
  localparam logic [64*24-1:0] SQUARE_TABLE = square_table();
  logic [3:0][7:0] slot_shift_r;
  logic [3:0][7:0] slot_shift_q;

  localparam logic [49:0] NEWTON_BIAS = (50'd1 << 46) + (50'd1 << 23) - 50'd1;

  logic [11:1] valid;
  logic estimator_tag [1:11];
  logic [1:0] slot_tag [1:11];
  logic [4:0] half_shift [1:11];
  logic positive [1:11];

  // Track passes
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      estimator_tag[1] <= start_estimator;
      slot_tag[1] <= start_slot;
    end
  end

  for (genvar stage = 2; stage <= 11; stage++) begin : g_tag
    always_ff @(posedge clk) begin
      if (valid[stage-1]) begin
        estimator_tag[stage] <= estimator_tag[stage-1];
        slot_tag[stage] <= slot_tag[stage-1];
        half_shift[stage] <= half_shift[stage-1];
        positive[stage] <= positive[stage-1];
      end
    end
  end

  assign busy = |valid;

  // Find the leading one
  logic [5:0] leading;
  logic [5:0] leading_zeros;
  logic [4:0] shift_a;
  logic argument_positive;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (argument[bit_index])
        leading = 6'(bit_index);
    end
  end

  assign argument_positive = ~argument[39] & (|argument[38:0]);
  assign leading_zeros = 6'd38 - leading;
  assign shift_a = 5'((leading_zeros + 6'd1) >> 1);

  logic [38:0] value_1;

  always_ff @(posedge clk) begin
    if (start) begin
      value_1 <= argument[38:0];
      half_shift[1] <= shift_a;
      positive[1] <= argument_positive;
    end
  end

  // Normalize and look up the seed
  logic [23:0] t_b;
  logic [5:0] index_b;
  logic [23:0] t_2;
  logic [16:0] seed_2;
  logic [23:0] square_2;

  assign t_b = 24'(({1'b0, value_1} << {half_shift[1], 1'b0}) >> 16);
  assign index_b = t_b[23:18];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      t_2 <= t_b;
      seed_2 <= SEED_TABLE[index_b*17 +: 17];
      square_2 <= SQUARE_TABLE[index_b*24 +: 24];
    end
  end

  // Multiply t by the seed square, low and high halves
  logic [23:0] t_3;
  logic [16:0] seed_3;
  logic [35:0] low_3;
  logic [35:0] high_3;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      t_3 <= t_2;
      seed_3 <= seed_2;
      low_3 <= t_2 * square_2[11:0];
      high_3 <= t_2 * square_2[23:12];
    end
  end

  // Form the first correction, h - 2^23
  logic signed [49:0] correction_c;
  logic [23:0] t_4;
  logic [16:0] seed_4;
  logic signed [18:0] correction_4;

  assign correction_c = signed'(NEWTON_BIAS - {14'd0, low_3} - {2'd0, high_3, 12'd0});

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      t_4 <= t_3;
      seed_4 <= seed_3;
      correction_4 <= 19'(correction_c >>> 24);
    end
  end

  // Apply the first Newton step
  logic signed [41:0] product_d;
  logic [41:0] estimate_d;
  logic [23:0] t_5;
  logic [23:0] y_5;

  assign product_d = signed'({1'b0, seed_4}) * correction_4;
  assign estimate_d = 42'(product_d) + {2'd0, seed_4, 23'd0} + 42'd65536;

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      t_5 <= t_4;
      y_5 <= 24'(estimate_d >> 17);
    end
  end

  // Square y and multiply it by t, low and high halves
  logic [23:0] t_6;
  logic [23:0] y_6;
  logic [35:0] square_low_6;
  logic [35:0] square_high_6;
  logic [35:0] product_low_6;
  logic [35:0] product_high_6;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      t_6 <= t_5;
      y_6 <= y_5;
      square_low_6 <= y_5 * y_5[11:0];
      square_high_6 <= y_5 * y_5[23:12];
      product_low_6 <= t_5 * y_5[11:0];
      product_high_6 <= t_5 * y_5[23:12];
    end
  end

  // Add the halves
  logic [47:0] square_f;
  logic [23:0] t_7;
  logic [23:0] y_7;
  logic [47:0] square_7;
  logic [47:0] product_7;

  assign square_f = {12'd0, square_low_6} + {square_high_6, 12'd0} + 48'd2097152;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      t_7 <= t_6;
      y_7 <= y_6;
      square_7 <= square_f;
      product_7 <= {12'd0, product_low_6} + {product_high_6, 12'd0};
    end
  end

  // Multiply t by the rounded square, low and high halves
  logic [23:0] t_8;
  logic [23:0] y_8;
  logic [47:0] square_8;
  logic [47:0] product_8;
  logic [35:0] low_8;
  logic [35:0] high_8;

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      t_8 <= t_7;
      y_8 <= y_7;
      square_8 <= square_7;
      product_8 <= product_7;
      low_8 <= t_7 * square_7[33:22];
      high_8 <= t_7 * square_7[45:34];
    end
  end

  // Form the second correction
  logic signed [49:0] correction_h;
  logic [23:0] t_9;
  logic [23:0] y_9;
  logic [47:0] square_9;
  logic [47:0] product_9;
  logic signed [12:0] correction_9;

  assign correction_h = signed'(NEWTON_BIAS - {14'd0, low_8} - {2'd0, high_8, 12'd0});

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      t_9 <= t_8;
      y_9 <= y_8;
      square_9 <= square_8;
      product_9 <= product_8;
      correction_9 <= 13'(correction_h >>> 24);
    end
  end

  // Apply the second Newton step as a small change of y
  logic signed [37:0] product_i;
  logic [23:0] t_10;
  logic [23:0] y_10;
  logic [47:0] square_10;
  logic [47:0] product_10;
  logic signed [12:0] change_10;

  assign product_i = signed'({1'b0, y_9}) * correction_9;

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      t_10 <= t_9;
      y_10 <= y_9;
      square_10 <= square_9;
      product_10 <= product_9;
      change_10 <= 13'((product_i + 38'sd4194304) >>> 23);
    end
  end

  // Round the three results
  // With y2 = y1 + c, y2^2 = y1^2 + 2 c y1 + c^2 and t y2 = t y1 + t c, so only narrow products remain.
  logic [24:0] scale_j;
  logic signed [49:0] square_j;
  logic signed [49:0] root_j;
  logic [16:0] m_r_11;
  logic [16:0] m_q_11;
  logic [16:0] root_11;

  assign scale_j = {1'b0, y_10} + 25'(signed'(change_10)) + 25'd64;
  assign square_j = signed'({2'd0, square_10}) - 50'sd2097152 + 50'sd1073741824
                    + 2 * (signed'({1'b0, y_10}) * change_10) + change_10 * change_10;
  assign root_j = signed'({2'd0, product_10}) + signed'({1'b0, t_10}) * change_10 + 50'sd1073741824;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      m_r_11 <= 17'(scale_j >> 7);
      m_q_11 <= 17'(square_j >>> 31);
      root_11 <= 17'(root_j >>> 31);
    end
  end

  // Scale the square root by the normalization shift
  logic signed [5:0] root_shift;
  logic [4:0] right_shift;
  logic [16:0] rounded;
  logic [21:0] widened;
  logic [16:0] root_k;
  logic [7:0] shift_r_k;
  logic [7:0] shift_q_k;

  assign root_shift = signed'({1'b0, half_shift[11]}) - 6'sd5;
  assign right_shift = 5'(root_shift);
  assign rounded = 17'(({5'd0, root_11} + (22'd1 << (right_shift - 5'd1))) >> right_shift);
  assign widened = {5'd0, root_11} << 5'(-root_shift);

  always_comb begin
    if (root_shift > 0)
      root_k = rounded;
    else if (widened > 22'd131071)
      root_k = 17'd131071;
    else
      root_k = 17'(widened);
  end

  assign shift_r_k = positive[11] ? 8'd5 - 8'(half_shift[11]) : 8'd0;
  assign shift_q_k = positive[11] ? 8'd9 - 8'({half_shift[11], 1'b0}) : 8'd0;

  // Write the slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic write_slot;

    assign write_slot = valid[11] & ~estimator_tag[11] & (slot_tag[11] == 2'(slot));

    always_ff @(posedge clk) begin
      if (write_slot | rst) begin
        slot_m_r[slot] <= rst ? '0 : (positive[11] ? m_r_11 : 17'd0);
        slot_m_q[slot] <= rst ? '0 : (positive[11] ? m_q_11 : 17'd0);
        slot_sqrt[slot] <= rst ? '0 : (positive[11] ? root_k : 17'd0);
        slot_zero[slot] <= rst ? 1'b0 : ~positive[11];
        slot_shift_r[slot] <= rst ? '0 : shift_r_k;
        slot_shift_q[slot] <= rst ? '0 : shift_q_k;
      end
    end

    assign next_shift_r[slot] = write_slot ? shift_r_k : slot_shift_r[slot];
    assign next_shift_q[slot] = write_slot ? shift_q_k : slot_shift_q[slot];
  end

  // Return results to the estimator
  logic write_estimator;

  assign write_estimator = valid[11] & estimator_tag[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      estimator_valid <= 1'b0;
    end else begin
      estimator_valid <= write_estimator;
    end
  end

  always_ff @(posedge clk) begin
    if (write_estimator | rst) begin
      estimator_m_r <= rst ? '0 : (positive[11] ? {1'b0, m_r_11} : 18'd0);
      estimator_m_q <= rst ? '0 : (positive[11] ? {1'b0, m_q_11} : 18'd0);
      estimator_shift_r <= rst ? '0 : shift_r_k;
      estimator_shift_q <= rst ? '0 : shift_q_k;
    end
  end

endmodule
