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

  // Bias K such that (K - t * s1) >> 24 is h - 2^23, with the rounding of s2 folded in
  localparam logic [64:0] NEWTON_BIAS = (65'd1 << 46) + (65'd1 << 23) - 65'd1;

  logic [3:0][7:0] slot_shift_r;
  logic [3:0][7:0] slot_shift_q;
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

  // Normalize the argument
  logic [5:0] leading;
  logic [4:0] shift_a;
  logic [23:0] t_a;
  logic [23:0] t_1;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (argument[bit_index])
        leading = 6'(bit_index);
    end
  end

  assign shift_a = 5'((6'd39 - leading) >> 1);
  assign t_a = 24'(({1'b0, argument[38:0]} << {shift_a, 1'b0}) >> 16);

  always_ff @(posedge clk) begin
    if (start) begin
      t_1 <= t_a;
      half_shift[1] <= shift_a;
      positive[1] <= ~argument[39] & (|argument[38:0]);
    end
  end

  // Look up the seed and start K - t * s1 for the first Newton step
  logic [5:0] index_b;
  logic [16:0] seed_b;
  logic [23:0] square_b;
  logic [12:0][2:0] t_digits_b;
  logic [8:0][2:0] seed_digits_b;
  logic [13:0][64:0] first_products_b;
  logic [64:0] first_offset_b;
  logic [14:0][64:0] first_rows_b;
  logic [3:0][64:0] first_kept_b;
  logic [3:0][64:0] first_2;
  logic [16:0] seed_2;
  logic [8:0][2:0] seed_digits_2;
  logic [12:0][2:0] t_digits_2;
  logic [23:0] t_2;

  assign index_b = t_1[23:18];
  assign seed_b = SEED_TABLE[index_b*17 +: 17];
  assign square_b = SQUARE_TABLE[index_b*24 +: 24];

  huambo_engine_booth_encode #(.WIDTH(25)) u_t_digits (
    .value  ({1'b0, t_1}),
    .digits (t_digits_b)
  );

  huambo_engine_booth_encode #(.WIDTH(18)) u_seed_digits (
    .value  ({1'b0, seed_b}),
    .digits (seed_digits_b)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(65)) u_first_products (
    .multiplicand ({1'b0, square_b}),
    .digits       (t_digits_b),
    .negate       (1'b1),
    .rows         (first_products_b),
    .offset       (first_offset_b)
  );

  // Constants sit above the correction bits, so they share the correction row
  assign first_rows_b = {NEWTON_BIAS, first_products_b[13] | first_offset_b, first_products_b[12:0]};

  huambo_engine_compressor #(.ROWS(15), .KEEP(4), .WIDTH(65)) u_first_compress (
    .rows_in  (first_rows_b),
    .rows_out (first_kept_b)
  );

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      first_2 <= first_kept_b;
      seed_2 <= seed_b;
      seed_digits_2 <= seed_digits_b;
      t_digits_2 <= t_digits_b;
      t_2 <= t_1;
    end
  end

  // Apply the first Newton step to the correction in carry-save form
  // The correction d0 is floor((S + C) / 2^24), taken modulo 2^41 as S_hi + C_hi + carry, which is
  // exact because the product SEED * (2^23 + d0) + 2^16 is itself below 2^41.
  logic [1:0][64:0] first_pair_c;
  logic first_carry_c;
  logic [9:0][40:0] sum_products_c;
  logic [9:0][40:0] carry_products_c;
  logic [40:0] sum_offset_c;
  logic [40:0] carry_offset_c;
  logic [18:0][40:0] estimate_rows_c;
  logic [2:0][40:0] estimate_kept_c;
  logic [2:0][40:0] estimate_3;
  logic estimate_carry_3;
  logic [16:0] seed_3;
  logic [12:0][2:0] t_digits_3;
  logic [23:0] t_3;

  huambo_engine_compressor #(.ROWS(4), .KEEP(2), .WIDTH(65)) u_first_pair (
    .rows_in  (first_2),
    .rows_out (first_pair_c)
  );

  assign first_carry_c = 1'(({1'b0, first_pair_c[0][23:0]} + {1'b0, first_pair_c[1][23:0]}) >> 24);

  huambo_engine_partial_products #(.WIDTH(41), .DIGITS(9), .OUT(41)) u_sum_products (
    .multiplicand (first_pair_c[0][64:24]),
    .digits       (seed_digits_2),
    .negate       (1'b0),
    .rows         (sum_products_c),
    .offset       (sum_offset_c)
  );

  huambo_engine_partial_products #(.WIDTH(41), .DIGITS(9), .OUT(41)) u_carry_products (
    .multiplicand (first_pair_c[1][64:24]),
    .digits       (seed_digits_2),
    .negate       (1'b0),
    .rows         (carry_products_c),
    .offset       (carry_offset_c)
  );

  // Both product sets share their digits, so their two correction rows add to one row shifted by one.
  assign estimate_rows_c = {(sum_products_c[9] << 1) | {1'b0, seed_2, 23'd0} | 41'(65536),
                            carry_products_c[8:0], sum_products_c[8:0]};

  logic estimate_unused;

  // Rows as wide as the result need no sign offset, so both offsets are zero here.
  assign estimate_unused = ^{carry_products_c[9], sum_offset_c, carry_offset_c};

  huambo_engine_compressor #(.ROWS(19), .KEEP(3), .WIDTH(41)) u_estimate_compress (
    .rows_in  (estimate_rows_c),
    .rows_out (estimate_kept_c)
  );

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      estimate_3 <= estimate_kept_c;
      estimate_carry_3 <= first_carry_c;
      seed_3 <= seed_2;
      t_digits_3 <= t_digits_2;
      t_3 <= t_2;
    end
  end

  // Resolve y after the first Newton step
  logic [3:0][40:0] estimate_rows_d;
  logic [1:0][40:0] estimate_pair_d;
  logic [40:0] estimate_d;
  logic [23:0] y_4;
  logic [12:0][2:0] t_digits_4;
  logic [23:0] t_4;

  assign estimate_rows_d = {estimate_carry_3 ? {24'd0, seed_3} : 41'd0, estimate_3};

  huambo_engine_compressor #(.ROWS(4), .KEEP(2), .WIDTH(41)) u_estimate_pair (
    .rows_in  (estimate_rows_d),
    .rows_out (estimate_pair_d)
  );

  assign estimate_d = estimate_pair_d[0] + estimate_pair_d[1];

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      y_4 <= 24'(estimate_d >> 17);
      t_digits_4 <= t_digits_3;
      t_4 <= t_3;
    end
  end

  // Square y, and multiply it by t for the square root
  logic [12:0][2:0] y_digits_e;
  logic [13:0][58:0] square_rows_e;
  logic [58:0] square_offset_e;
  logic [1:0][58:0] square_pair_e;
  logic [13:0][47:0] root_rows_e;
  logic [47:0] root_offset_e;
  logic [1:0][47:0] root_pair_e;
  logic [1:0][58:0] square_5;
  logic [1:0][47:0] root_5;
  logic [23:0] y_5;
  logic [12:0][2:0] t_digits_5;
  logic [23:0] t_5;

  huambo_engine_booth_encode #(.WIDTH(25)) u_y_digits (
    .value  ({1'b0, y_4}),
    .digits (y_digits_e)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(59)) u_square_products (
    .multiplicand ({1'b0, y_4}),
    .digits       (y_digits_e),
    .negate       (1'b0),
    .rows         (square_rows_e),
    .offset       (square_offset_e)
  );

  // Fold the rounding constant 2^21 into the correction row, whose bits are even and below 25
  logic [13:0][58:0] square_all_e;

  assign square_all_e = {square_rows_e[13] | (square_offset_e + 59'(2097152)), square_rows_e[12:0]};

  huambo_engine_compressor #(.ROWS(14), .KEEP(2), .WIDTH(59)) u_square_compress (
    .rows_in  (square_all_e),
    .rows_out (square_pair_e)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(48)) u_root_products (
    .multiplicand ({1'b0, y_4}),
    .digits       (t_digits_4),
    .negate       (1'b0),
    .rows         (root_rows_e),
    .offset       (root_offset_e)
  );

  logic [13:0][47:0] root_all_e;

  assign root_all_e = {root_rows_e[13] | (root_offset_e + 48'(1073741824)), root_rows_e[12:0]};

  huambo_engine_compressor #(.ROWS(14), .KEEP(2), .WIDTH(48)) u_root_compress (
    .rows_in  (root_all_e),
    .rows_out (root_pair_e)
  );

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      square_5 <= square_pair_e;
      root_5 <= root_pair_e;
      y_5 <= y_4;
      t_digits_5 <= t_digits_4;
      t_5 <= t_4;
    end
  end

  // Start K - t * s1 for the second Newton step, with s1 in carry-save form
  logic square_carry_f;
  logic [13:0][36:0] sum_products_f;
  logic [13:0][36:0] carry_products_f;
  logic [36:0] sum_offset_f;
  logic [36:0] carry_offset_f;
  logic [27:0][36:0] second_rows_f;
  logic [3:0][36:0] second_kept_f;
  logic [3:0][36:0] second_6;
  logic second_carry_6;
  logic [47:0] square_6;
  logic [47:0] root_6;
  logic [23:0] y_6;
  logic [23:0] t_6;

  assign square_carry_f = 1'(({1'b0, square_5[0][21:0]} + {1'b0, square_5[1][21:0]}) >> 22);

  huambo_engine_partial_products #(.WIDTH(37), .DIGITS(13), .OUT(37)) u_second_sum (
    .multiplicand (square_5[0][58:22]),
    .digits       (t_digits_5),
    .negate       (1'b1),
    .rows         (sum_products_f),
    .offset       (sum_offset_f)
  );

  huambo_engine_partial_products #(.WIDTH(37), .DIGITS(13), .OUT(37)) u_second_carry (
    .multiplicand (square_5[1][58:22]),
    .digits       (t_digits_5),
    .negate       (1'b1),
    .rows         (carry_products_f),
    .offset       (carry_offset_f)
  );

  assign second_rows_f = {37'(NEWTON_BIAS), sum_products_f[13] << 1, carry_products_f[12:0], sum_products_f[12:0]};

  logic second_unused;

  assign second_unused = ^{carry_products_f[13], sum_offset_f, carry_offset_f};

  huambo_engine_compressor #(.ROWS(28), .KEEP(4), .WIDTH(37)) u_second_compress (
    .rows_in  (second_rows_f),
    .rows_out (second_kept_f)
  );

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      second_6 <= second_kept_f;
      second_carry_6 <= square_carry_f;
      square_6 <= square_5[0][47:0] + square_5[1][47:0];
      root_6 <= root_5[0] + root_5[1];
      y_6 <= y_5;
      t_6 <= t_5;
    end
  end

  // Resolve the second correction, adding -t for the carry of the rounded square
  logic [5:0][36:0] second_rows_g;
  logic [1:0][36:0] second_pair_g;
  logic [36:0] second_g;
  logic signed [12:0] correction_7;
  logic [47:0] square_7;
  logic [47:0] root_7;
  logic [23:0] y_7;
  logic [23:0] t_7;

  assign second_rows_g = {second_carry_6 ? ~{13'd0, t_6} : 37'd0, 37'(second_carry_6), second_6};

  huambo_engine_compressor #(.ROWS(6), .KEEP(2), .WIDTH(37)) u_second_pair (
    .rows_in  (second_rows_g),
    .rows_out (second_pair_g)
  );

  assign second_g = second_pair_g[0] + second_pair_g[1];

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      correction_7 <= 13'(second_g >> 24);
      square_7 <= square_6;
      root_7 <= root_6;
      y_7 <= y_6;
      t_7 <= t_6;
    end
  end

  // Multiply y by the second correction
  logic [6:0][2:0] correction_digits_h;
  logic [7:0][36:0] change_rows_h;
  logic [36:0] change_offset_h;
  logic [1:0][36:0] change_pair_h;
  logic [1:0][36:0] change_8;
  logic [47:0] square_8;
  logic [47:0] root_8;
  logic [23:0] y_8;
  logic [23:0] t_8;

  huambo_engine_booth_encode #(.WIDTH(13)) u_correction_digits (
    .value  (correction_7),
    .digits (correction_digits_h)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(7), .OUT(37)) u_change_products (
    .multiplicand ({1'b0, y_7}),
    .digits       (correction_digits_h),
    .negate       (1'b0),
    .rows         (change_rows_h),
    .offset       (change_offset_h)
  );

  logic [7:0][36:0] change_all_h;

  assign change_all_h = {change_rows_h[7] | (change_offset_h + 37'(4194304)), change_rows_h[6:0]};

  huambo_engine_compressor #(.ROWS(8), .KEEP(2), .WIDTH(37)) u_change_compress (
    .rows_in  (change_all_h),
    .rows_out (change_pair_h)
  );

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      change_8 <= change_pair_h;
      square_8 <= square_7;
      root_8 <= root_7;
      y_8 <= y_7;
      t_8 <= t_7;
    end
  end

  // Resolve the change c, so that y2 = y1 + c
  logic [36:0] change_i;
  logic signed [12:0] change_9;
  logic [47:0] square_9;
  logic [47:0] root_9;
  logic [23:0] y_9;
  logic [23:0] t_9;

  assign change_i = change_8[0] + change_8[1];

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      change_9 <= 13'(change_i >> 23);
      square_9 <= square_8;
      root_9 <= root_8;
      y_9 <= y_8;
      t_9 <= t_8;
    end
  end

  // Form y2^2 = y1^2 + 2 c y1 + c^2 and t y2 = t y1 + t c in carry-save form
  logic [6:0][2:0] change_digits_j;
  logic [7:0][47:0] cross_rows_j;
  logic [47:0] cross_offset_j;
  logic [7:0][47:0] change_square_rows_j;
  logic [47:0] change_square_offset_j;
  logic [15:0][47:0] final_square_rows_j;
  logic [1:0][47:0] final_square_pair_j;
  logic [7:0][47:0] final_root_products_j;
  logic [47:0] final_root_offset_j;
  logic [9:0][47:0] final_root_rows_j;
  logic [1:0][47:0] final_root_pair_j;
  logic signed [5:0] root_shift_j;
  logic [47:0] rounding_j;
  logic [24:0] scale_j;
  logic [1:0][47:0] final_square_10;
  logic [1:0][47:0] final_root_10;
  logic [16:0] m_r_10;

  huambo_engine_booth_encode #(.WIDTH(13)) u_change_digits (
    .value  (change_9),
    .digits (change_digits_j)
  );

  huambo_engine_partial_products #(.WIDTH(26), .DIGITS(7), .OUT(48)) u_cross_products (
    .multiplicand ({1'b0, y_9, 1'b0}),
    .digits       (change_digits_j),
    .negate       (1'b0),
    .rows         (cross_rows_j),
    .offset       (cross_offset_j)
  );

  huambo_engine_partial_products #(.WIDTH(14), .DIGITS(7), .OUT(48)) u_change_square (
    .multiplicand ({change_9[12], change_9}),
    .digits       (change_digits_j),
    .negate       (1'b0),
    .rows         (change_square_rows_j),
    .offset       (change_square_offset_j)
  );

  // Use the correction row of the cross products twice, since both product sets share their digits
  logic final_unused;

  assign final_unused = ^change_square_rows_j[7];

  // Replace the square's rounding 2^21 by 2^30, with the offsets, above the doubled shared corrections
  assign final_square_rows_j = {(cross_rows_j[7] << 1) | (cross_offset_j + change_square_offset_j
                                + 48'(1073741824 - 2097152)), square_9, change_square_rows_j[6:0], cross_rows_j[6:0]};

  huambo_engine_compressor #(.ROWS(16), .KEEP(2), .WIDTH(48)) u_final_square (
    .rows_in  (final_square_rows_j),
    .rows_out (final_square_pair_j)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(7), .OUT(48)) u_final_root_products (
    .multiplicand ({1'b0, t_9}),
    .digits       (change_digits_j),
    .negate       (1'b0),
    .rows         (final_root_products_j),
    .offset       (final_root_offset_j)
  );

  // Add the second rounding of the square root, 2^(n + 30) for n = j - 5 > 0
  assign root_shift_j = signed'({1'b0, half_shift[9]}) - 6'sd5;
  assign rounding_j = (root_shift_j > 0) ? (48'd1 << (6'd30 + 6'(root_shift_j))) : 48'd0;
  assign final_root_rows_j = {rounding_j, root_9, final_root_products_j[7] | final_root_offset_j,
                              final_root_products_j[6:0]};

  huambo_engine_compressor #(.ROWS(10), .KEEP(2), .WIDTH(48)) u_final_root (
    .rows_in  (final_root_rows_j),
    .rows_out (final_root_pair_j)
  );

  assign scale_j = {1'b0, y_9} + 25'(change_9) + 25'd64;

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      final_square_10 <= final_square_pair_j;
      final_root_10 <= final_root_pair_j;
      m_r_10 <= 17'(scale_j >> 7);
    end
  end

  // Resolve the squares and the root
  logic [47:0] final_square_k;
  logic [47:0] final_root_k;
  logic [16:0] m_r_11;
  logic [16:0] m_q_11;
  logic [16:0] root_11;

  assign final_square_k = final_square_10[0] + final_square_10[1];
  assign final_root_k = final_root_10[0] + final_root_10[1];

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      m_r_11 <= m_r_10;
      m_q_11 <= 17'(final_square_k >> 31);
      root_11 <= 17'(final_root_k >> 31);
    end
  end

  // Scale the square root by the normalization shift
  // A positive shift was rounded ahead of the last addition, so only the truncating shift is left here.
  logic signed [5:0] root_shift;
  logic [21:0] widened;
  logic [16:0] root_l;
  logic [7:0] shift_r_l;
  logic [7:0] shift_q_l;

  assign root_shift = signed'({1'b0, half_shift[11]}) - 6'sd5;
  assign widened = {5'd0, root_11} << 5'(-root_shift);

  always_comb begin
    if (root_shift > 0)
      root_l = root_11 >> 5'(root_shift);
    else if (widened > 22'd131071)
      root_l = 17'd131071;
    else
      root_l = 17'(widened);
  end

  assign shift_r_l = positive[11] ? 8'd5 - 8'(half_shift[11]) : 8'd0;
  assign shift_q_l = positive[11] ? 8'd9 - 8'({half_shift[11], 1'b0}) : 8'd0;

  // Write the slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic write_slot;

    assign write_slot = valid[11] & ~estimator_tag[11] & (slot_tag[11] == 2'(slot));

    always_ff @(posedge clk) begin
      if (write_slot | rst) begin
        slot_m_r[slot] <= rst ? '0 : (positive[11] ? m_r_11 : 17'd0);
        slot_m_q[slot] <= rst ? '0 : (positive[11] ? m_q_11 : 17'd0);
        slot_sqrt[slot] <= rst ? '0 : (positive[11] ? root_l : 17'd0);
        slot_zero[slot] <= rst ? 1'b0 : ~positive[11];
        slot_shift_r[slot] <= rst ? '0 : shift_r_l;
        slot_shift_q[slot] <= rst ? '0 : shift_q_l;
      end
    end

    assign next_shift_r[slot] = write_slot ? shift_r_l : slot_shift_r[slot];
    assign next_shift_q[slot] = write_slot ? shift_q_l : slot_shift_q[slot];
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
      estimator_shift_r <= rst ? '0 : shift_r_l;
      estimator_shift_q <= rst ? '0 : shift_q_l;
    end
  end

endmodule
