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
  logic [3:0] shift_select_1;
  logic [4:0] shift_constant_1;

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
      shift_select_1 <= shift_select;
      shift_constant_1 <= shift_constant;
    end
  end

  // Multiply by the low and high halves of B
  logic signed [9:0] b_real_low;
  logic signed [9:0] b_imag_low;
  logic signed [27:0] rr_low;
  logic signed [26:0] rr_high;
  logic signed [27:0] ii_low;
  logic signed [26:0] ii_high;
  logic signed [27:0] ri_low;
  logic signed [26:0] ri_high;
  logic signed [27:0] ir_low;
  logic signed [26:0] ir_high;
  logic negate_rr;
  logic negate_ii;
  logic negate_ri;
  logic negate_ir;
  logic accumulate_2;
  logic write_back_2;
  logic [6:0] destination_2;
  logic [3:0] shift_select_2;
  logic [4:0] shift_constant_2;

  logic signed [8:0] b_real_high;
  logic signed [8:0] b_imag_high;

  assign b_real_low = signed'({1'b0, b_real[8:0]});
  assign b_real_high = b_real[17:9];
  assign b_imag_high = b_imag[17:9];
  assign b_imag_low = signed'({1'b0, b_imag[8:0]});

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      rr_low <= a_real * b_real_low;
      rr_high <= a_real * b_real_high;
      ii_low <= a_imag * b_imag_low;
      ii_high <= a_imag * b_imag_high;
      ri_low <= a_real * b_imag_low;
      ri_high <= a_real * b_imag_high;
      ir_low <= a_imag * b_real_low;
      ir_high <= a_imag * b_real_high;
      negate_rr <= negate_1;
      negate_ii <= ~(conjugate_1 ^ negate_1);
      negate_ri <= negate_1;
      negate_ir <= conjugate_1 ^ negate_1;
      accumulate_2 <= accumulate_1;
      write_back_2 <= write_back_1;
      destination_2 <= destination_1;
      shift_select_2 <= shift_select_1;
      shift_constant_2 <= shift_constant_1;
    end
  end

  // Sum the partial products with their signs
  function automatic logic [36:0] signed_term(logic signed [27:0] low, logic signed [26:0] high, logic negative);
    logic [36:0] sum;
    logic [36:0] mask;
    mask = {37{negative}};
    sum = (37'(low) ^ mask) + ((37'(high) <<< 9) ^ mask);
    return sum;
  endfunction

  logic [36:0] product_real_c;
  logic [36:0] product_imag_c;
  logic signed [36:0] product_real;
  logic signed [36:0] product_imag;
  logic accumulate_3;
  logic write_back_3;
  logic [6:0] destination_3;
  logic [3:0] shift_select_3;
  logic [4:0] shift_constant_3;

  assign product_real_c = signed_term(rr_low, rr_high, negate_rr) + signed_term(ii_low, ii_high, negate_ii)
                          + 37'({negate_rr, 1'b0}) + 37'({negate_ii, 1'b0});
  assign product_imag_c = signed_term(ri_low, ri_high, negate_ri) + signed_term(ir_low, ir_high, negate_ir)
                          + 37'({negate_ri, 1'b0}) + 37'({negate_ir, 1'b0});

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_real <= product_real_c;
      product_imag <= product_imag_c;
      accumulate_3 <= accumulate_2;
      write_back_3 <= write_back_2;
      destination_3 <= destination_2;
      shift_select_3 <= shift_select_2;
      shift_constant_3 <= shift_constant_2;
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

  assign shift_sum = 10'sd33 + 10'(signed'(shift_constant_3)) + 10'(signed'(next_shift[shift_select_3]));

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
  function automatic logic [17:0] round_component(logic signed [39:0] value, logic [5:0] amount);
    logic signed [59:0] widened;
    logic signed [59:0] shifted;
    logic [59:0] dropped_mask;
    logic sticky;
    logic exact_negative;
    logic signed [59:0] rounded;
    logic [17:0] saturated;
    widened = 60'(value) <<< 19;
    shifted = widened >>> amount;
    dropped_mask = ~({60{1'b1}} << amount);
    sticky = |(widened & dropped_mask);
    exact_negative = value[39] & ~sticky;
    rounded = shifted + 60'sd1 - 60'(exact_negative);
    if (rounded > 60'sd262143)
      saturated = 18'h1ffff;
    else if (rounded < -60'sd262144)
      saturated = 18'h20000;
    else
      saturated = rounded[18:1];
    return saturated;
  endfunction

  assign result_valid = valid[4] & write_back_4;
  assign result[17:0] = round_component(accumulator_real, shift_amount);
  assign result[35:18] = round_component(accumulator_imag, shift_amount);

endmodule
