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

  logic [1:0][7:0] slot_shift_r;
  logic [1:0][7:0] slot_shift_q;
  logic [11:1] valid;
  logic estimator_tag [1:11];
  logic slot_tag [1:11];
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

  // The schedules of 3 to 5 lanes use slots 0 and 1 only, so bit 1 of the slot is not stored; the
  // sequencer refuses a schedule that uses slot 2 or 3.
  always_ff @(posedge clk) begin
    if (start) begin
      estimator_tag[1] <= start_estimator;
      slot_tag[1] <= start_slot[0];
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
  // The shift is even, so the leading-zero count runs over bit pairs, in a tree of five levels.
  function automatic logic [4:0] leading_pairs(logic [39:0] value);
    logic [31:0] busy_pairs;
    logic [31:0] found [6];
    logic [4:0] count [6][32];
    busy_pairs = '0;
    for (int pair = 0; pair < 20; pair++)
      busy_pairs[31 - pair] = value[39 - 2*pair] | value[38 - 2*pair];
    for (int pair = 0; pair < 32; pair++) begin
      found[0][pair] = busy_pairs[31 - pair];
      count[0][pair] = '0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        found[level][node] = found[level-1][2*node] | found[level-1][2*node+1];
        count[level][node] = found[level-1][2*node] ? count[level-1][2*node]
                             : count[level-1][2*node+1] + 5'(1 << (level - 1));
      end
    end
    return count[5][0];
  endfunction

  logic [4:0] shift_a;
  logic [38:0] value_1;

  assign shift_a = leading_pairs(argument);

  always_ff @(posedge clk) begin
    if (start) begin
      value_1 <= argument[38:0];
      half_shift[1] <= shift_a;
      positive[1] <= ~argument[39] & (|argument[38:0]);
    end
  end

  // Shift the argument and look up the seed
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

  // Start K - t * s1 for the first Newton step
  logic [12:0][2:0] t_digits_c;
  logic [8:0][2:0] seed_digits_c;
  logic [13:0][64:0] first_products_c;
  logic [64:0] first_offset_c;
  logic [14:0][64:0] first_rows_c;
  logic [1:0][64:0] first_pair_c;
  logic [1:0][64:0] first_3;
  logic [16:0] seed_3;
  logic [1:0] seed_top_3;
  logic [7:0][2:0] seed_digits_3;
  logic [11:0][2:0] t_digits_3;
  logic [23:0] t_3;

  huambo_engine_booth_encode #(.WIDTH(25)) u_t_digits (
    .value  ({1'b0, t_2}),
    .digits (t_digits_c)
  );

  huambo_engine_booth_encode #(.WIDTH(18)) u_seed_digits (
    .value  ({1'b0, seed_2}),
    .digits (seed_digits_c)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(65)) u_first_products (
    .multiplicand ({1'b0, square_2}),
    .digits       (t_digits_c),
    .negate       (1'b1),
    .rows         (first_products_c),
    .offset       (first_offset_c)
  );

  // Constants sit above the correction bits, so they share the correction row
  assign first_rows_c = {NEWTON_BIAS, first_products_c[13] | first_offset_c, first_products_c[12:0]};

  huambo_engine_compressor #(.ROWS(15), .KEEP(2), .WIDTH(65)) u_first_compress (
    .rows_in  (first_rows_c),
    .rows_out (first_pair_c)
  );

  // The top digits of t and the seed are never negative, so their signs are not stored. The top digit
  // of t is bit 23 of t.
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      seed_3 <= seed_2;
      seed_top_3 <= seed_digits_c[8][1:0];
      seed_digits_3 <= seed_digits_c[7:0];
      t_digits_3 <= t_digits_c[11:0];
      t_3 <= t_2;
    end
  end

  // Store the live bits of the pair
  // Above bit 49 the sum is all ones and the carry all zeros, and the carry's two low bits are zero.
  localparam logic [1:0][64:0] FIRST_LIVE = {65'h00007fffffffffffc, 65'h00003ffffffffffff};
  localparam logic [1:0][64:0] FIRST_VALUE = {65'h00000000000000000, 65'h1fffc000000000000};

  for (genvar row = 0; row < 2; row++) begin : g_first_3
    for (genvar index = 0; index < 65; index++) begin : g_bit
      if (FIRST_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[2]) begin
            first_3[row][index] <= first_pair_c[row][index];
          end
        end
      end else begin : g_constant
        assign first_3[row][index] = FIRST_VALUE[row][index];
      end
    end
  end

  // Apply the first Newton step to the correction in carry-save form
  // The correction d0 is floor((S + C) / 2^24), taken modulo 2^41 as S_hi + C_hi + carry, which is
  // exact because the product SEED * (2^23 + d0) + 2^16 is itself below 2^41.
  logic first_carry_d;
  logic [9:0][40:0] sum_products_d;
  logic [9:0][40:0] carry_products_d;
  logic [40:0] sum_offset_d;
  logic [40:0] carry_offset_d;
  logic [18:0][40:0] estimate_rows_d;
  logic [2:0][40:0] estimate_kept_d;
  logic [2:0][40:0] estimate_4;
  logic estimate_carry_4;
  logic [16:0] seed_4;
  logic [11:0][2:0] t_digits_4;
  logic [23:0] t_4;

  assign first_carry_d = 1'(({1'b0, first_3[0][23:0]} + {1'b0, first_3[1][23:0]}) >> 24);

  huambo_engine_partial_products #(.WIDTH(41), .DIGITS(9), .OUT(41)) u_sum_products (
    .multiplicand (first_3[0][64:24]),
    .digits       ({1'b0, seed_top_3, seed_digits_3}),
    .negate       (1'b0),
    .rows         (sum_products_d),
    .offset       (sum_offset_d)
  );

  huambo_engine_partial_products #(.WIDTH(41), .DIGITS(9), .OUT(41)) u_carry_products (
    .multiplicand (first_3[1][64:24]),
    .digits       ({1'b0, seed_top_3, seed_digits_3}),
    .negate       (1'b0),
    .rows         (carry_products_d),
    .offset       (carry_offset_d)
  );

  // Both product sets share their digits, so their two correction rows add to one row shifted by one.
  assign estimate_rows_d = {(sum_products_d[9] << 1) | {1'b0, seed_3, 23'd0} | 41'(65536),
                            carry_products_d[8:0], sum_products_d[8:0]};

  logic estimate_unused;

  // Rows as wide as the result need no sign offset, so both offsets are zero here.
  assign estimate_unused = ^{carry_products_d[9], sum_offset_d, carry_offset_d};

  huambo_engine_compressor #(.ROWS(19), .KEEP(3), .WIDTH(41)) u_estimate_compress (
    .rows_in  (estimate_rows_d),
    .rows_out (estimate_kept_d)
  );

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      estimate_carry_4 <= first_carry_d;
      seed_4 <= seed_3;
      t_digits_4 <= t_digits_3;
      t_4 <= t_3;
    end
  end

  // Store the live bits of the rows
  // The low bits of the carry rows and the pass-through row are always zero.
  localparam logic [2:0][40:0] ESTIMATE_LIVE = {41'h1fffffffd40, 41'h1fffffffffc, 41'h1ffffffffff};

  for (genvar row = 0; row < 3; row++) begin : g_estimate_4
    for (genvar index = 0; index < 41; index++) begin : g_bit
      if (ESTIMATE_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[3]) begin
            estimate_4[row][index] <= estimate_kept_d[row][index];
          end
        end
      end else begin : g_constant
        assign estimate_4[row][index] = 1'b0;
      end
    end
  end

  // Resolve y after the first Newton step
  logic [3:0][40:0] estimate_rows_e;
  logic [1:0][40:0] estimate_pair_e;
  logic [40:0] estimate_e;
  logic [23:0] y_5;
  logic [11:0][2:0] t_digits_5;
  logic [23:0] t_5;

  assign estimate_rows_e = {estimate_carry_4 ? {24'd0, seed_4} : 41'd0, estimate_4};

  huambo_engine_compressor #(.ROWS(4), .KEEP(2), .WIDTH(41)) u_estimate_pair (
    .rows_in  (estimate_rows_e),
    .rows_out (estimate_pair_e)
  );

  assign estimate_e = estimate_pair_e[0] + estimate_pair_e[1];

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      y_5 <= 24'(estimate_e >> 17);
      t_digits_5 <= t_digits_4;
      t_5 <= t_4;
    end
  end

  // Square y, and multiply it by t for the square root
  logic [12:0][2:0] y_digits_f;
  logic [13:0][58:0] square_rows_f;
  logic [58:0] square_offset_f;
  logic [1:0][58:0] square_pair_f;
  logic [13:0][47:0] root_rows_f;
  logic [47:0] root_offset_f;
  logic [1:0][47:0] root_pair_f;
  logic [1:0][58:0] square_6;
  logic [1:0][47:0] root_6;
  logic [23:0] y_6;
  logic [11:0][2:0] t_digits_6;
  logic [23:0] t_6;

  huambo_engine_booth_encode #(.WIDTH(25)) u_y_digits (
    .value  ({1'b0, y_5}),
    .digits (y_digits_f)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(59)) u_square_products (
    .multiplicand ({1'b0, y_5}),
    .digits       (y_digits_f),
    .negate       (1'b0),
    .rows         (square_rows_f),
    .offset       (square_offset_f)
  );

  // Fold the rounding constant 2^21 into the correction row, whose bits are even and below 25
  logic [13:0][58:0] square_all_f;

  assign square_all_f = {square_rows_f[13] | (square_offset_f + 59'(2097152)), square_rows_f[12:0]};

  huambo_engine_compressor #(.ROWS(14), .KEEP(2), .WIDTH(59)) u_square_compress (
    .rows_in  (square_all_f),
    .rows_out (square_pair_f)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(13), .OUT(48)) u_root_products (
    .multiplicand ({1'b0, y_5}),
    .digits       ({2'b00, t_5[23], t_digits_5}),
    .negate       (1'b0),
    .rows         (root_rows_f),
    .offset       (root_offset_f)
  );

  logic [13:0][47:0] root_all_f;

  assign root_all_f = {root_rows_f[13] | (root_offset_f + 48'(1073741824)), root_rows_f[12:0]};

  huambo_engine_compressor #(.ROWS(14), .KEEP(2), .WIDTH(48)) u_root_compress (
    .rows_in  (root_all_f),
    .rows_out (root_pair_f)
  );

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      y_6 <= y_5;
      t_digits_6 <= t_digits_5;
      t_6 <= t_5;
    end
  end

  // Store the live bits of both pairs
  // Above bit 48 the square's sum is all ones and its carry zero, and the carries' low even bits are zero.
  localparam logic [1:0][58:0] SQUARE_LIVE = {59'h003ffffffffffaa, 59'h001ffffffffffff};
  localparam logic [1:0][58:0] SQUARE_VALUE = {59'h000000000000000, 59'h7fe000000000000};
  localparam logic [1:0][47:0] ROOT_LIVE = {48'hffffffffffaa, 48'hffffffffffff};

  for (genvar row = 0; row < 2; row++) begin : g_square_6
    for (genvar index = 0; index < 59; index++) begin : g_bit
      if (SQUARE_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[5]) begin
            square_6[row][index] <= square_pair_f[row][index];
          end
        end
      end else begin : g_constant
        assign square_6[row][index] = SQUARE_VALUE[row][index];
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_root_6
    for (genvar index = 0; index < 48; index++) begin : g_bit
      if (ROOT_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[5]) begin
            root_6[row][index] <= root_pair_f[row][index];
          end
        end
      end else begin : g_constant
        assign root_6[row][index] = 1'b0;
      end
    end
  end

  // Start K - t * s1 for the second Newton step, with s1 in carry-save form
  logic square_carry_g;
  logic [13:0][36:0] sum_products_g;
  logic [13:0][36:0] carry_products_g;
  logic [36:0] sum_offset_g;
  logic [36:0] carry_offset_g;
  logic [27:0][36:0] second_rows_g;
  logic [3:0][36:0] second_kept_g;
  logic [3:0][36:0] second_7;
  logic second_carry_7;
  logic [47:0] square_7;
  logic [47:0] root_7;
  logic [23:0] y_7;
  logic [23:0] t_7;

  assign square_carry_g = 1'(({1'b0, square_6[0][21:0]} + {1'b0, square_6[1][21:0]}) >> 22);

  huambo_engine_partial_products #(.WIDTH(37), .DIGITS(13), .OUT(37)) u_second_sum (
    .multiplicand (square_6[0][58:22]),
    .digits       ({2'b00, t_6[23], t_digits_6}),
    .negate       (1'b1),
    .rows         (sum_products_g),
    .offset       (sum_offset_g)
  );

  huambo_engine_partial_products #(.WIDTH(37), .DIGITS(13), .OUT(37)) u_second_carry (
    .multiplicand (square_6[1][58:22]),
    .digits       ({2'b00, t_6[23], t_digits_6}),
    .negate       (1'b1),
    .rows         (carry_products_g),
    .offset       (carry_offset_g)
  );

  assign second_rows_g = {37'(NEWTON_BIAS), sum_products_g[13] << 1, carry_products_g[12:0], sum_products_g[12:0]};

  logic second_unused;

  assign second_unused = ^{carry_products_g[13], sum_offset_g, carry_offset_g};

  huambo_engine_compressor #(.ROWS(28), .KEEP(4), .WIDTH(37)) u_second_compress (
    .rows_in  (second_rows_g),
    .rows_out (second_kept_g)
  );

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      second_carry_7 <= square_carry_g;
      square_7 <= square_6[0][47:0] + square_6[1][47:0];
      root_7 <= root_6[0] + root_6[1];
      y_7 <= y_6;
      t_7 <= t_6;
    end
  end

  // Store the live bits of the rows
  // The low bits of the carry rows and the pass-through row are constant.
  localparam logic [3:0][36:0] SECOND_LIVE = {37'h1fffffffa8, 37'h1ffffffffe, 37'h1ffffffffc, 37'h1fffffffff};
  localparam logic [3:0][36:0] SECOND_VALUE = {37'h0000000000, 37'h0000000001, 37'h0000000000, 37'h0000000000};

  for (genvar row = 0; row < 4; row++) begin : g_second_7
    for (genvar index = 0; index < 37; index++) begin : g_bit
      if (SECOND_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[6]) begin
            second_7[row][index] <= second_kept_g[row][index];
          end
        end
      end else begin : g_constant
        assign second_7[row][index] = SECOND_VALUE[row][index];
      end
    end
  end

  // Resolve the second correction, adding -t for the carry of the rounded square
  logic [5:0][36:0] second_rows_h;
  logic [1:0][36:0] second_pair_h;
  logic [36:0] second_h;
  logic signed [12:0] correction_8;
  logic [47:0] square_8;
  logic [47:0] root_8;
  logic [23:0] y_8;
  logic [23:0] t_8;

  assign second_rows_h = {second_carry_7 ? ~{13'd0, t_7} : 37'd0, 37'(second_carry_7), second_7};

  huambo_engine_compressor #(.ROWS(6), .KEEP(2), .WIDTH(37)) u_second_pair (
    .rows_in  (second_rows_h),
    .rows_out (second_pair_h)
  );

  assign second_h = second_pair_h[0] + second_pair_h[1];

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      correction_8 <= 13'(second_h >> 24);
      square_8 <= square_7;
      root_8 <= root_7;
      y_8 <= y_7;
      t_8 <= t_7;
    end
  end

  // Multiply y by the second correction
  logic [6:0][2:0] correction_digits_i;
  logic [7:0][36:0] change_rows_i;
  logic [36:0] change_offset_i;
  logic [1:0][36:0] change_pair_i;
  logic [1:0][36:0] change_9;
  logic [47:0] square_9;
  logic [47:0] root_9;
  logic [23:0] y_9;
  logic [23:0] t_9;

  huambo_engine_booth_encode #(.WIDTH(13)) u_correction_digits (
    .value  (correction_8),
    .digits (correction_digits_i)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(7), .OUT(37)) u_change_products (
    .multiplicand ({1'b0, y_8}),
    .digits       (correction_digits_i),
    .negate       (1'b0),
    .rows         (change_rows_i),
    .offset       (change_offset_i)
  );

  logic [7:0][36:0] change_all_i;

  assign change_all_i = {change_rows_i[7] | (change_offset_i + 37'(4194304)), change_rows_i[6:0]};

  huambo_engine_compressor #(.ROWS(8), .KEEP(2), .WIDTH(37)) u_change_compress (
    .rows_in  (change_all_i),
    .rows_out (change_pair_i)
  );

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      square_9 <= square_8;
      root_9 <= root_8;
      y_9 <= y_8;
      t_9 <= t_8;
    end
  end

  // Store the live bits of the pair
  // The carry's low bits that meet no product bit are zero.
  localparam logic [1:0][36:0] CHANGE_LIVE = {37'h1fffffffd4, 37'h1fffffffff};

  for (genvar row = 0; row < 2; row++) begin : g_change_9
    for (genvar index = 0; index < 37; index++) begin : g_bit
      if (CHANGE_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[8]) begin
            change_9[row][index] <= change_pair_i[row][index];
          end
        end
      end else begin : g_constant
        assign change_9[row][index] = 1'b0;
      end
    end
  end

  // Resolve the change c, so that y2 = y1 + c, and encode it
  logic [36:0] change_j;
  logic signed [12:0] change_value_j;
  logic [6:0][2:0] change_digits_j;
  logic signed [12:0] change_10;
  logic [1:0] change_top_10;
  logic [5:0][2:0] change_digits_10;
  logic [47:0] square_10;
  logic [47:0] root_10;
  logic [23:0] y_10;
  logic [23:0] t_10;

  assign change_j = change_9[0] + change_9[1];
  assign change_value_j = 13'(change_j >> 23);

  huambo_engine_booth_encode #(.WIDTH(13)) u_change_digits (
    .value  (change_value_j),
    .digits (change_digits_j)
  );

  // The top digit of the change is never a double, so its double bit is not stored
  always_ff @(posedge clk) begin
    if (valid[9]) begin
      change_10 <= change_value_j;
      change_top_10 <= {change_digits_j[6][2], change_digits_j[6][0]};
      change_digits_10 <= change_digits_j[5:0];
      square_10 <= square_9;
      root_10 <= root_9;
      y_10 <= y_9;
      t_10 <= t_9;
    end
  end

  // Form y2^2 = y1^2 + 2 c y1 + c^2 and t y2 = t y1 + t c in carry-save form
  logic [7:0][47:0] cross_rows_k;
  logic [47:0] cross_offset_k;
  logic [7:0][47:0] change_square_rows_k;
  logic [47:0] change_square_offset_k;
  logic [15:0][47:0] final_square_rows_k;
  logic [1:0][47:0] final_square_pair_k;
  logic [7:0][47:0] final_root_products_k;
  logic [47:0] final_root_offset_k;
  logic [9:0][47:0] final_root_rows_k;
  logic [1:0][47:0] final_root_pair_k;
  logic signed [5:0] root_shift_k;
  logic [47:0] rounding_k;
  logic [24:0] scale_k;
  logic [6:0][2:0] change_digits_k;
  logic [1:0][47:0] final_square_11;
  logic [1:0][47:0] final_root_11;
  logic [16:0] m_r_11;

  assign change_digits_k = {change_top_10[1], 1'b0, change_top_10[0], change_digits_10};

  huambo_engine_partial_products #(.WIDTH(26), .DIGITS(7), .OUT(48)) u_cross_products (
    .multiplicand ({1'b0, y_10, 1'b0}),
    .digits       (change_digits_k),
    .negate       (1'b0),
    .rows         (cross_rows_k),
    .offset       (cross_offset_k)
  );

  huambo_engine_partial_products #(.WIDTH(14), .DIGITS(7), .OUT(48)) u_change_square (
    .multiplicand ({change_10[12], change_10}),
    .digits       (change_digits_k),
    .negate       (1'b0),
    .rows         (change_square_rows_k),
    .offset       (change_square_offset_k)
  );

  // Use the correction row of the cross products twice, since both product sets share their digits
  logic final_unused;

  assign final_unused = ^change_square_rows_k[7];

  // Replace the square's rounding 2^21 by 2^30, with the offsets, above the doubled shared corrections
  assign final_square_rows_k = {(cross_rows_k[7] << 1) | (cross_offset_k + change_square_offset_k
                                + 48'(1073741824 - 2097152)), square_10, change_square_rows_k[6:0], cross_rows_k[6:0]};

  huambo_engine_compressor #(.ROWS(16), .KEEP(2), .WIDTH(48)) u_final_square (
    .rows_in  (final_square_rows_k),
    .rows_out (final_square_pair_k)
  );

  huambo_engine_partial_products #(.WIDTH(25), .DIGITS(7), .OUT(48)) u_final_root_products (
    .multiplicand ({1'b0, t_10}),
    .digits       (change_digits_k),
    .negate       (1'b0),
    .rows         (final_root_products_k),
    .offset       (final_root_offset_k)
  );

  // Add the second rounding of the square root, 2^(n + 30) for n = j - 5 > 0
  assign root_shift_k = signed'({1'b0, half_shift[10]}) - 6'sd5;
  assign rounding_k = (root_shift_k > 0) ? (48'd1 << (6'd30 + 6'(root_shift_k))) : 48'd0;
  assign final_root_rows_k = {rounding_k, root_10, final_root_products_k[7] | final_root_offset_k,
                              final_root_products_k[6:0]};

  huambo_engine_compressor #(.ROWS(10), .KEEP(2), .WIDTH(48)) u_final_root (
    .rows_in  (final_root_rows_k),
    .rows_out (final_root_pair_k)
  );

  assign scale_k = {1'b0, y_10} + 25'(change_10) + 25'd64;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      m_r_11 <= 17'(scale_k >> 7);
    end
  end

  // Store the live bits of both pairs
  // The carries' low bits that meet no product bit are zero.
  localparam logic [1:0][47:0] FINAL_SQUARE_LIVE = {48'hfffffffffff8, 48'hffffffffffff};
  localparam logic [1:0][47:0] FINAL_ROOT_LIVE = {48'hfffffffffffe, 48'hffffffffffff};

  for (genvar row = 0; row < 2; row++) begin : g_final_square_11
    for (genvar index = 0; index < 48; index++) begin : g_bit
      if (FINAL_SQUARE_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[10]) begin
            final_square_11[row][index] <= final_square_pair_k[row][index];
          end
        end
      end else begin : g_constant
        assign final_square_11[row][index] = 1'b0;
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_final_root_11
    for (genvar index = 0; index < 48; index++) begin : g_bit
      if (FINAL_ROOT_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[10]) begin
            final_root_11[row][index] <= final_root_pair_k[row][index];
          end
        end
      end else begin : g_constant
        assign final_root_11[row][index] = 1'b0;
      end
    end
  end

  // Resolve the squares and the root, and scale the root by the normalization shift
  // A positive shift was rounded ahead of the last addition, so only the truncating shift is left here.
  logic [47:0] final_square_l;
  logic [47:0] final_root_l;
  logic [16:0] m_q_l;
  logic [16:0] root_sum_l;
  logic signed [5:0] root_shift;
  logic [21:0] widened;
  logic [16:0] root_l;
  logic [7:0] shift_r_l;
  logic [7:0] shift_q_l;

  assign final_square_l = final_square_11[0] + final_square_11[1];
  assign final_root_l = final_root_11[0] + final_root_11[1];
  assign m_q_l = 17'(final_square_l >> 31);
  assign root_sum_l = 17'(final_root_l >> 31);
  assign root_shift = signed'({1'b0, half_shift[11]}) - 6'sd5;
  assign widened = {5'd0, root_sum_l} << 5'(-root_shift);

  always_comb begin
    if (root_shift > 0)
      root_l = root_sum_l >> 5'(root_shift);
    else if (widened > 22'd131071)
      root_l = 17'd131071;
    else
      root_l = 17'(widened);
  end

  assign shift_r_l = positive[11] ? 8'd5 - 8'(half_shift[11]) : 8'd0;
  assign shift_q_l = positive[11] ? 8'd9 - 8'({half_shift[11], 1'b0}) : 8'd0;

  // Write the slots
  // The schedules of 3 to 5 lanes use slots 0 and 1 only, so slots 2 and 3 keep their reset value and
  // are not stored.
  localparam int USED_SLOTS = 2;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    if (slot < USED_SLOTS) begin : g_used
      logic write_slot;

      assign write_slot = valid[11] & ~estimator_tag[11] & (slot_tag[11] == 1'(slot));

      always_ff @(posedge clk) begin
        if (write_slot | rst) begin
          slot_m_r[slot] <= rst ? '0 : (positive[11] ? m_r_11 : 17'd0);
          slot_m_q[slot] <= rst ? '0 : (positive[11] ? m_q_l : 17'd0);
          slot_sqrt[slot] <= rst ? '0 : (positive[11] ? root_l : 17'd0);
          slot_zero[slot] <= rst ? 1'b0 : ~positive[11];
          slot_shift_r[slot] <= rst ? '0 : shift_r_l;
          slot_shift_q[slot] <= rst ? '0 : shift_q_l;
        end
      end

      assign next_shift_r[slot] = write_slot ? shift_r_l : slot_shift_r[slot];
      assign next_shift_q[slot] = write_slot ? shift_q_l : slot_shift_q[slot];
    end else begin : g_unused
      assign slot_m_r[slot] = '0;
      assign slot_m_q[slot] = '0;
      assign slot_sqrt[slot] = '0;
      assign slot_zero[slot] = 1'b0;
      assign next_shift_r[slot] = '0;
      assign next_shift_q[slot] = '0;
    end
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

  // The top bits of both factors are always zero, so they are not stored
  always_ff @(posedge clk) begin
    if (write_estimator | rst) begin
      estimator_m_r[16:0] <= rst ? '0 : (positive[11] ? m_r_11 : 17'd0);
      estimator_m_q[16:0] <= rst ? '0 : (positive[11] ? m_q_l : 17'd0);
      estimator_shift_r <= rst ? '0 : shift_r_l;
      estimator_shift_q <= rst ? '0 : shift_q_l;
    end
  end

  assign estimator_m_r[17] = 1'b0;
  assign estimator_m_q[17] = 1'b0;

endmodule
