// Complex multiply-accumulate lane

module huambo_lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             issue,
  input  logic [35:0]      operand_a,
  input  logic [35:0]      operand_b,
  input  logic             conjugate,
  input  logic             negate,
  input  logic             accumulate,
  input  logic             write_back,
  input  logic [6:0]       destination,
  input  logic [3:0]       shift_select,
  input  logic [4:0]       shift_constant,
  input  logic [15:0][7:0] next_shift,
  output logic             busy,
  output logic [39:0]      accumulator_i,
  output logic             result_valid,
  output logic [6:0]       result_address,
  output logic [35:0]      result
);

  logic [4:1] valid;

  // Track operations
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], issue};
    end
  end

  assign busy = |valid[3:1];

  // Hold operands and controls while idle
  logic signed [17:0] a_real;
  logic signed [17:0] a_imag;
  logic signed [17:0] b_real;
  logic signed [17:0] b_imag;
  logic conjugate_1;
  logic negate_1;
  logic accumulate_1;
  logic write_back_1;
  logic [6:0] destination_1;
  logic [2:0] shift_select_1;
  logic [4:0] shift_constant_1;

  // The schedules of 3 to 5 lanes select no shift source from 4 to 7, so bit 2 of the select is not
  // stored; the sequencer refuses a schedule that selects one.
  always_ff @(posedge clk) begin
    if (issue) begin
      a_real <= operand_a[17:0];
      a_imag <= operand_a[35:18];
      b_real <= operand_b[17:0];
      b_imag <= operand_b[35:18];
      conjugate_1 <= conjugate;
      negate_1 <= negate;
      accumulate_1 <= accumulate;
      write_back_1 <= write_back;
      destination_1 <= destination;
      shift_select_1 <= {shift_select[3], shift_select[1:0]};
      shift_constant_1 <= shift_constant;
    end
  end

  // Form the partial products of both components
  // Each component takes the rows of two products. Their correction rows hold even bits below 17, so
  // their sum is their exclusive or plus their common bits one place up, and the sign offsets lie above.
  logic [8:0][2:0] b_real_digits;
  logic [8:0][2:0] b_imag_digits;
  logic [9:0][36:0] rr_rows;
  logic [9:0][36:0] ii_rows;
  logic [9:0][36:0] ri_rows;
  logic [9:0][36:0] ir_rows;
  logic [36:0] rr_offset;
  logic [36:0] ii_offset;
  logic [36:0] ri_offset;
  logic [36:0] ir_offset;
  logic [18:0][36:0] real_rows;
  logic [18:0][36:0] imag_rows;
  logic [2:0][36:0] real_kept;
  logic [2:0][36:0] imag_kept;
  logic [2:0][36:0] real_2;
  logic [2:0][36:0] imag_2;
  logic accumulate_2;
  logic write_back_2;
  logic [6:0] destination_2;
  logic [2:0] shift_select_2;
  logic [5:0] shift_base_2;

  huambo_engine_booth_encode #(.WIDTH(18)) u_real_digits (
    .value  (b_real),
    .digits (b_real_digits)
  );

  huambo_engine_booth_encode #(.WIDTH(18)) u_imag_digits (
    .value  (b_imag),
    .digits (b_imag_digits)
  );

  huambo_engine_partial_products #(.WIDTH(18), .DIGITS(9), .OUT(37)) u_rr (
    .multiplicand (a_real),
    .digits       (b_real_digits),
    .negate       (negate_1),
    .rows         (rr_rows),
    .offset       (rr_offset)
  );

  huambo_engine_partial_products #(.WIDTH(18), .DIGITS(9), .OUT(37)) u_ii (
    .multiplicand (a_imag),
    .digits       (b_imag_digits),
    .negate       (~(conjugate_1 ^ negate_1)),
    .rows         (ii_rows),
    .offset       (ii_offset)
  );

  huambo_engine_partial_products #(.WIDTH(18), .DIGITS(9), .OUT(37)) u_ri (
    .multiplicand (a_real),
    .digits       (b_imag_digits),
    .negate       (negate_1),
    .rows         (ri_rows),
    .offset       (ri_offset)
  );

  huambo_engine_partial_products #(.WIDTH(18), .DIGITS(9), .OUT(37)) u_ir (
    .multiplicand (a_imag),
    .digits       (b_real_digits),
    .negate       (conjugate_1 ^ negate_1),
    .rows         (ir_rows),
    .offset       (ir_offset)
  );

  assign real_rows = {(rr_rows[9] ^ ii_rows[9]) | ((rr_rows[9] & ii_rows[9]) << 1) | (rr_offset + ii_offset),
                       ii_rows[8:0], rr_rows[8:0]};
  assign imag_rows = {(ri_rows[9] ^ ir_rows[9]) | ((ri_rows[9] & ir_rows[9]) << 1) | (ri_offset + ir_offset),
                       ir_rows[8:0], ri_rows[8:0]};

  huambo_engine_compressor #(.ROWS(19), .KEEP(3), .WIDTH(37)) u_real_compress (
    .rows_in  (real_rows),
    .rows_out (real_kept)
  );

  huambo_engine_compressor #(.ROWS(19), .KEEP(3), .WIDTH(37)) u_imag_compress (
    .rows_in  (imag_rows),
    .rows_out (imag_kept)
  );

  // The base shift is 17 to 48, so it is stored without sign
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      accumulate_2 <= accumulate_1;
      write_back_2 <= write_back_1;
      destination_2 <= destination_1;
      shift_select_2 <= shift_select_1;
      shift_base_2 <= 6'(10'sd33 + 10'(signed'(shift_constant_1)));
    end
  end

  // Store the live bits of the rows
  // The top bit of the sum row is always one. The carry row's bit 0 and the pass-through row's low six
  // bits and top bit are always zero.
  localparam logic [2:0][36:0] ROW_LIVE = {37'h0fffffffc0, 37'h1ffffffffe, 37'h0fffffffff};
  localparam logic [2:0][36:0] ROW_VALUE = {37'h0000000000, 37'h0000000000, 37'h1000000000};

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar index = 0; index < 37; index++) begin : g_bit
      if (ROW_LIVE[row][index]) begin : g_stored
        always_ff @(posedge clk) begin
          if (valid[1]) begin
            real_2[row][index] <= real_kept[row][index];
            imag_2[row][index] <= imag_kept[row][index];
          end
        end
      end else begin : g_constant
        assign real_2[row][index] = ROW_VALUE[row][index];
        assign imag_2[row][index] = ROW_VALUE[row][index];
      end
    end
  end

  // Resolve the product
  logic [1:0][36:0] real_pair;
  logic [1:0][36:0] imag_pair;
  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;
  logic accumulate_3;
  logic write_back_3;
  logic [6:0] destination_3;
  logic [2:0] shift_select_3;
  logic [5:0] shift_base_3;

  huambo_engine_compressor #(.ROWS(3), .KEEP(2), .WIDTH(37)) u_real_pair (
    .rows_in  (real_2),
    .rows_out (real_pair)
  );

  huambo_engine_compressor #(.ROWS(3), .KEEP(2), .WIDTH(37)) u_imag_pair (
    .rows_in  (imag_2),
    .rows_out (imag_pair)
  );

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_real <= real_pair[0] + real_pair[1];
      product_imag <= imag_pair[0] + imag_pair[1];
      accumulate_3 <= accumulate_2;
      write_back_3 <= write_back_2;
      destination_3 <= destination_2;
      shift_select_3 <= shift_select_2;
      shift_base_3 <= shift_base_2;
    end
  end

  // Accumulate
  logic signed [39:0] accumulator_real;
  logic signed [39:0] accumulator_imag;
  logic signed [39:0] base_real;
  logic signed [39:0] base_imag;

  assign base_real = accumulate_3 ? accumulator_real : 40'sd0;
  assign base_imag = accumulate_3 ? accumulator_imag : 40'sd0;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      accumulator_real <= base_real + 40'(product_real);
      accumulator_imag <= base_imag + 40'(product_imag);
    end
  end

  assign accumulator_i = accumulator_real;

  // Resolve the write-back shift one step early
  // The shift sources are taken as they will stand in the write-back step, so a source written
  // in this step is taken from its next value.
  logic signed [9:0] shift_sum;
  logic [5:0] shift_amount_c;
  logic write_back_4;
  logic [5:0] shift_amount;

  assign shift_sum = signed'({4'd0, shift_base_3}) + 10'(signed'(next_shift[{shift_select_3[2], 1'b0, shift_select_3[1:0]}]));

  always_comb begin
    if (shift_sum < 10'sd0)
      shift_amount_c = 6'd0;
    else if (shift_sum > 10'sd59)
      shift_amount_c = 6'd59;
    else
      shift_amount_c = shift_sum[5:0];
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      write_back_4 <= write_back_3;
      result_address <= destination_3;
      shift_amount <= shift_amount_c;
    end
  end

  // Round, shift and saturate
  // The shifter forms w = floor(value / 2^(n-1)). The result is floor(w / 2) plus the dropped bit of w,
  // except for an exact negative tie, and a value too wide for 18 bits saturates without the increment.
  function automatic logic [17:0] round_component(logic signed [39:0] value, logic [5:0] amount);
    logic signed [59:0] widened;
    logic [18:0] window;
    logic overflow;
    logic sticky;
    logic increment;
    logic [17:0] quotient;
    logic [17:0] saturated;
    widened = 60'(value) <<< 19;
    window = 19'(widened >>> amount);
    overflow = |((widened ^ {60{value[39]}}) & ({60{1'b1}} << (7'(amount) + 7'd18)));
    sticky = |(widened & ~({60{1'b1}} << amount));
    increment = window[0] & ~(value[39] & ~sticky);
    quotient = window[18:1];
    if (overflow)
      saturated = value[39] ? 18'h20000 : 18'h1ffff;
    else if (increment && quotient == 18'h1ffff)
      saturated = 18'h1ffff;
    else
      saturated = quotient + 18'(increment);
    return saturated;
  endfunction

  assign result_valid = valid[4] & write_back_4;
  assign result[17:0] = round_component(accumulator_real, shift_amount);
  assign result[35:18] = round_component(accumulator_imag, shift_amount);

endmodule
