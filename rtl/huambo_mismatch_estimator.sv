// Loopback mismatch estimator
module huambo_mismatch_estimator (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lb_valid,
  input  logic [159:0] lb_data,
  input  logic         cal_enable,
  input  logic [3:0]   cal_window_log2,
  output logic         est_rsq_req,
  output logic [39:0]  est_rsq_arg,
  input  logic         est_rsq_grant,
  input  logic         est_rsq_valid,
  input  logic [17:0]  est_rsq_m_r,
  input  logic [17:0]  est_rsq_m_q,
  input  logic [7:0]   est_rsq_s_r,
  input  logic [7:0]   est_rsq_s_q,
  output logic [95:0]  coef_measured,
  output logic         cal_done,
  output logic         lb_overrun
);

  typedef enum logic [4:0] {
    IDLE,
    R0_FIND,
    R0_SHIFT,
    RK_FIND,
    RK_SHIFT,
    ISSUE_D,
    ISSUE_P,
    WAIT_D1,
    WAIT_D2,
    TAKE_D,
    P_FIND,
    P_SHIFT,
    WAIT_RSQ,
    SCALE,
    ISSUE_C,
    WAIT_C1,
    WAIT_C2,
    WAIT_C3,
    ROUND
  } form_state_t;

  logic         accept;
  logic         accepted;
  logic         sample_busy;
  logic         forming;
  logic         store;
  logic [14:0]  window_count;
  logic [3:0]   window_log2;
  logic [3:0]   active_log2;
  logic         window_first;
  logic         window_last;
  logic         window_clear;
  logic [159:0] sample;
  logic         sample_first;

  // Take a sample when the previous one has left the boundary register
  assign accept = lb_valid & cal_enable & ~forming & ~sample_busy;

  always_ff @(posedge core_clk)
    lb_overrun <= ~rst & lb_valid & cal_enable & ~forming & sample_busy;

  always_ff @(posedge core_clk)
    if (accept) begin
      sample       <= lb_data;
      sample_first <= window_first;
    end

  always_ff @(posedge core_clk)
    accepted <= ~rst & accept;

  // Count the window
  assign window_first = window_count == 15'd0;
  assign active_log2  = window_first ? cal_window_log2 : window_log2;
  assign window_last  = window_count == 15'((16'd1 << active_log2) - 16'd1);
  assign window_clear = ~cal_enable & ~forming;

  always_ff @(posedge core_clk)
    if (accept | window_clear | rst)
      window_count <= (rst | window_clear | window_last) ? 15'd0 : window_count + 15'd1;

  always_ff @(posedge core_clk)
    if (accept & window_first)
      window_log2 <= cal_window_log2;

  // Ignore samples from the last one of a window until the coefficients are stored
  always_ff @(posedge core_clk)
    if ((accept & window_last) | store | rst)
      forming <= ~rst & ~store;

  // Open the estimator clock from the accepted sample until the work is done
  logic gate_enable;
  logic estimator_clk;
  logic op_valid;
  logic partial_valid;
  logic half_valid;
  logic sum_valid;
  logic high_valid;

  always_ff @(posedge core_clk)
    gate_enable <= rst | accept | accepted | op_valid | partial_valid | half_valid | sum_valid | high_valid
                 | forming | cal_done;

  huambo_clock_gate estimator_gate (
    .clk         (core_clk),
    .enable      (gate_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (estimator_clk)
  );

  // Formation state
  form_state_t        state;
  logic        [1:0]  chain;
  logic signed [15:0] r0_real;
  logic signed [15:0] r0_imag;
  logic signed [15:0] rk_real;
  logic signed [15:0] rk_imag;
  logic signed [15:0] pn_real;
  logic signed [15:0] pn_imag;
  logic        [4:0]  r0_shift;
  logic        [4:0]  rk_shift;
  logic        [4:0]  pn_shift;
  logic        [16:0] rsq_m_q;
  logic signed [7:0]  rsq_s_q;
  logic               rsq_ready;
  logic signed [6:0]  round_shift;

  // Feed the multiplier with samples or formation operands
  logic               op_accumulate;
  logic        [1:0]  op_chain;
  logic               op_first;
  logic               op_round;
  logic        [23:0] op_digits_real;
  logic        [23:0] op_digits_imag;
  logic        [16:0] op_b_real;
  logic        [16:0] op_b_imag;
  logic               sample_load;
  logic        [1:0]  sample_chain;
  logic               form_issue;
  logic        [31:0] rx;
  logic        [31:0] tx;
  logic        [15:0] next_a_real;
  logic        [15:0] next_a_imag;
  logic        [16:0] next_b_real;
  logic        [16:0] next_b_imag;
  logic        [23:0] next_digits_real;
  logic        [23:0] next_digits_imag;

  assign sample_load  = accepted | (op_valid & op_accumulate & (op_chain != 2'd3));
  assign sample_chain = accepted ? 2'd0 : op_chain + 2'd1;
  assign sample_busy  = accepted | (op_valid & op_accumulate & (op_chain[1] == 1'b0));
  assign form_issue   = (state == ISSUE_D) | (state == ISSUE_P) | (state == ISSUE_C);
  assign rx           = sample[32 * sample_chain + 32 +: 32];
  assign tx           = sample[31:0];

  always_comb
    if (sample_load) begin
      next_a_real = rx[15:0];
      next_a_imag = rx[31:16];
      next_b_real = {tx[15], tx[15:0]};
      next_b_imag = {tx[31], tx[31:16]};
    end else if (state == ISSUE_P) begin
      next_a_real = r0_real;
      next_a_imag = r0_imag;
      next_b_real = {rk_real[15], rk_real};
      next_b_imag = {rk_imag[15], rk_imag};
    end else if (state == ISSUE_C) begin
      next_a_real = pn_real;
      next_a_imag = pn_imag;
      next_b_real = rsq_m_q;
      next_b_imag = 17'd0;
    end else begin
      next_a_real = rk_real;
      next_a_imag = rk_imag;
      next_b_real = {rk_real[15], rk_real};
      next_b_imag = {rk_imag[15], rk_imag};
    end

  huambo_input_booth_encode #(.WIDTH(16)) encode_real (.value(next_a_real), .digits(next_digits_real));
  huambo_input_booth_encode #(.WIDTH(16)) encode_imag (.value(next_a_imag), .digits(next_digits_imag));

  always_ff @(posedge estimator_clk)
    if (sample_load | form_issue | op_valid | rst)
      op_valid <= ~rst & (sample_load | form_issue);

  always_ff @(posedge estimator_clk)
    if (sample_load | form_issue) begin
      op_accumulate  <= sample_load;
      op_chain       <= sample_chain;
      op_first       <= sample_first;
      op_round       <= state == ISSUE_C;
      op_digits_real <= next_digits_real;
      op_digits_imag <= next_digits_imag;
      op_b_real      <= next_b_real;
      op_b_imag      <= next_b_imag;
    end

  // Bias the product C for rounding: 2^(n-1), or 2^(n-1) - 1 for a negative value
  logic [32:0] bias_half;
  logic [32:0] bias_below;
  logic [32:0] bias_real;
  logic [32:0] bias_imag;

  for (genvar position = 0; position < 33; position++) begin : bias_mask
    assign bias_half[position]  = int'(round_shift) == position + 1;
    assign bias_below[position] = int'(round_shift) > position + 1;
  end

  assign bias_real = op_round ? (pn_real[15] ? bias_below : bias_half) : 33'd0;
  assign bias_imag = op_round ? (pn_imag[15] ? bias_below : bias_half) : 33'd0;

  // Multiply A by the conjugate of B in carry-save form
  logic             partial_accumulate;
  logic [1:0]       partial_chain;
  logic             partial_first;
  logic [1:0][32:0] tree_real;
  logic [1:0][32:0] tree_imag;
  logic [1:0][32:0] partial_real;
  logic [1:0][32:0] partial_imag;

  huambo_input_product_tree #(.A_WIDTH(17), .DIGITS(8), .TERMS(2)) multiply_real (
    .multiplicand ({op_b_imag, op_b_real}),
    .digits       ({op_digits_imag, op_digits_real}),
    .addend       (bias_real),
    .sum          (tree_real[0]),
    .carry        (tree_real[1])
  );

  huambo_input_product_tree #(.A_WIDTH(17), .DIGITS(8), .TERMS(2)) multiply_imag (
    .multiplicand ({op_b_imag, op_b_real}),
    .digits       ({op_digits_real ^ {8{3'b100}}, op_digits_imag}),
    .addend       (bias_imag),
    .sum          (tree_imag[0]),
    .carry        (tree_imag[1])
  );

  always_ff @(posedge estimator_clk)
    if (op_valid | partial_valid | rst)
      partial_valid <= ~rst & op_valid;

  // The two low bits of each carry word are always zero, so they are not stored
  always_ff @(posedge estimator_clk)
    if (op_valid) begin
      partial_accumulate    <= op_accumulate;
      partial_chain         <= op_chain;
      partial_first         <= op_first;
      partial_real[0]       <= tree_real[0];
      partial_real[1][32:2] <= tree_real[1][32:2];
      partial_imag[0]       <= tree_imag[0];
      partial_imag[1][32:2] <= tree_imag[1][32:2];
    end

  assign partial_real[1][1:0] = 2'b00;
  assign partial_imag[1][1:0] = 2'b00;

  // Resolve the carry-save words over two cycles, the low 17 bits first
  logic               half_accumulate;
  logic        [1:0]  half_chain;
  logic               half_first;
  logic        [17:0] half_low_real;
  logic        [17:0] half_low_imag;
  logic        [15:0] half_high_real [2];
  logic        [15:0] half_high_imag [2];

  always_ff @(posedge estimator_clk)
    if (partial_valid | half_valid | rst)
      half_valid <= ~rst & partial_valid;

  always_ff @(posedge estimator_clk)
    if (partial_valid) begin
      half_accumulate   <= partial_accumulate;
      half_chain        <= partial_chain;
      half_first        <= partial_first;
      half_low_real     <= {1'b0, partial_real[0][16:0]} + {1'b0, partial_real[1][16:0]};
      half_low_imag     <= {1'b0, partial_imag[0][16:0]} + {1'b0, partial_imag[1][16:0]};
      half_high_real[0] <= partial_real[0][32:17];
      half_high_real[1] <= partial_real[1][32:17];
      half_high_imag[0] <= partial_imag[0][32:17];
      half_high_imag[1] <= partial_imag[1][32:17];
    end

  logic               sum_accumulate;
  logic        [1:0]  sum_chain;
  logic               sum_first;
  logic signed [32:0] sum_real;
  logic signed [32:0] sum_imag;

  always_ff @(posedge estimator_clk)
    if (half_valid | sum_valid | rst)
      sum_valid <= ~rst & half_valid;

  always_ff @(posedge estimator_clk)
    if (half_valid) begin
      sum_accumulate <= half_accumulate;
      sum_chain      <= half_chain;
      sum_first      <= half_first;
      sum_real       <= {half_high_real[0] + half_high_real[1] + 16'(half_low_real[17]), half_low_real[16:0]};
      sum_imag       <= {half_high_imag[0] + half_high_imag[1] + 16'(half_low_imag[17]), half_low_imag[16:0]};
    end

  // Accumulate rho_k, the low 20 bits first and the high 20 bits with their carry a cycle later
  logic        [1:0]  high_chain;
  logic               high_first;
  logic        [19:0] high_addend_real;
  logic        [19:0] high_addend_imag;
  logic               carry_real;
  logic               carry_imag;
  logic        [20:0] low_next_real;
  logic        [20:0] low_next_imag;
  logic        [19:0] rho_low_real [4];
  logic        [19:0] rho_low_imag [4];
  logic        [19:0] rho_high_real [4];
  logic        [19:0] rho_high_imag [4];
  logic        [39:0] rho_real [4];
  logic        [39:0] rho_imag [4];

  assign low_next_real = {1'b0, sum_first ? 20'd0 : rho_low_real[sum_chain]} + {1'b0, sum_real[19:0]};
  assign low_next_imag = {1'b0, sum_first ? 20'd0 : rho_low_imag[sum_chain]} + {1'b0, sum_imag[19:0]};

  always_ff @(posedge estimator_clk)
    if (sum_valid | high_valid | rst)
      high_valid <= ~rst & sum_valid & sum_accumulate;

  always_ff @(posedge estimator_clk)
    if (sum_valid & sum_accumulate) begin
      high_chain       <= sum_chain;
      high_first       <= sum_first;
      high_addend_real <= 20'($signed(sum_real[32:20]));
      high_addend_imag <= 20'($signed(sum_imag[32:20]));
      carry_real       <= low_next_real[20];
      carry_imag       <= low_next_imag[20];
    end

  for (genvar k = 0; k < 4; k++) begin : accumulator
    always_ff @(posedge estimator_clk)
      if (sum_valid & sum_accumulate & (sum_chain == k)) begin
        rho_low_real[k] <= low_next_real[19:0];
        rho_low_imag[k] <= low_next_imag[19:0];
      end

    always_ff @(posedge estimator_clk)
      if (high_valid & (high_chain == k)) begin
        rho_high_real[k] <= (high_first ? 20'd0 : rho_high_real[k]) + high_addend_real + 20'(carry_real);
        rho_high_imag[k] <= (high_first ? 20'd0 : rho_high_imag[k]) + high_addend_imag + 20'(carry_imag);
      end

    assign rho_real[k] = {rho_high_real[k], rho_low_real[k]};
    assign rho_imag[k] = {rho_high_imag[k], rho_low_imag[k]};
  end

  // Normalize rho_0, rho_k and the product P to 16 bits
  logic        [39:0] norm_real;
  logic        [39:0] norm_imag;
  logic        [4:0]  norm_find;
  logic        [4:0]  norm_shift;
  logic signed [15:0] norm_out_real;
  logic signed [15:0] norm_out_imag;

  always_comb
    case (state)
      R0_FIND, R0_SHIFT: begin
        norm_real = rho_real[0];
        norm_imag = rho_imag[0];
      end
      P_FIND, P_SHIFT: begin
        norm_real = 40'(sum_real);
        norm_imag = 40'(sum_imag);
      end
      default: begin
        norm_real = rho_real[chain];
        norm_imag = rho_imag[chain];
      end
    endcase

  huambo_estimator_shift_count find (
    .real_part (norm_real),
    .imag_part (norm_imag),
    .shift     (norm_find)
  );

  assign norm_out_real = 16'($signed(norm_real) >>> norm_shift);
  assign norm_out_imag = 16'($signed(norm_imag) >>> norm_shift);

  always_ff @(posedge estimator_clk)
    if ((state == R0_FIND) | (state == RK_FIND) | (state == P_FIND))
      norm_shift <= norm_find;

  always_ff @(posedge estimator_clk)
    if (state == R0_SHIFT) begin
      r0_real  <= norm_out_real;
      r0_imag  <= norm_out_imag;
      r0_shift <= norm_shift;
    end

  always_ff @(posedge estimator_clk)
    if (state == RK_SHIFT) begin
      rk_real  <= norm_out_real;
      rk_imag  <= norm_out_imag;
      rk_shift <= norm_shift;
    end

  always_ff @(posedge estimator_clk)
    if (state == P_SHIFT) begin
      pn_real  <= norm_out_real;
      pn_imag  <= norm_out_imag;
      pn_shift <= norm_shift;
    end

  // Request 1 / |rk|^2 from the shared reciprocal square root
  always_ff @(posedge estimator_clk)
    if ((state == TAKE_D) | est_rsq_grant | rst)
      est_rsq_req <= ~rst & (state == TAKE_D);

  always_ff @(posedge estimator_clk)
    if (state == TAKE_D)
      est_rsq_arg <= 40'(sum_real);

  always_ff @(posedge estimator_clk)
    if (est_rsq_valid) begin
      rsq_m_q <= est_rsq_m_q[16:0];
      rsq_s_q <= est_rsq_s_q;
    end

  always_ff @(posedge estimator_clk)
    if (est_rsq_valid | (state == ISSUE_C) | rst)
      rsq_ready <= ~rst & est_rsq_valid;

  // Take n = 30 + s_q + s_k - s_0 - s_p, limited to the range in which it changes the result
  logic signed [7:0] total_shift;

  assign total_shift = 8'sd30 + rsq_s_q + 8'(rk_shift) - 8'(r0_shift) - 8'(pn_shift);

  always_ff @(posedge estimator_clk)
    if (state == SCALE) begin
      if (total_shift < -8'sd3)
        round_shift <= -7'sd3;
      else if (total_shift > 8'sd32)
        round_shift <= 7'sd32;
      else
        round_shift <= 7'(total_shift);
    end

  // Shift and saturate the biased product, or take 1.0 when either correlation is zero
  logic [15:0] limited_real;
  logic [15:0] limited_imag;
  logic        zero_case;
  logic [31:0] coefficient;
  logic [63:0] staged;

  huambo_estimator_round round_real (
    .biased  (sum_real),
    .shift   (round_shift),
    .limited (limited_real)
  );

  huambo_estimator_round round_imag (
    .biased  (sum_imag),
    .shift   (round_shift),
    .limited (limited_imag)
  );

  assign zero_case   = ((r0_real == 16'sd0) & (r0_imag == 16'sd0)) | ((rk_real == 16'sd0) & (rk_imag == 16'sd0));
  assign coefficient = zero_case ? 32'h0000_4000 : {limited_imag, limited_real};
  assign store       = (state == ROUND) & (chain == 2'd3);

  always_ff @(posedge estimator_clk)
    if ((state == ROUND) & (chain == 2'd1))
      staged[31:0] <= coefficient;

  always_ff @(posedge estimator_clk)
    if ((state == ROUND) & (chain == 2'd2))
      staged[63:32] <= coefficient;

  always_ff @(posedge estimator_clk)
    if (store | rst)
      coef_measured <= rst ? {3{32'h0000_4000}} : {coefficient, staged};

  always_ff @(posedge estimator_clk)
    if (store | cal_done | rst)
      cal_done <= ~rst & store;

  // Step the formation
  logic start;

  assign start = (state == IDLE) & forming & ~accepted & ~op_valid & ~partial_valid & ~half_valid & ~sum_valid
               & ~high_valid;

  always_ff @(posedge estimator_clk)
    if (start | (state == ROUND) | rst)
      chain <= (start | rst) ? 2'd1 : chain + 2'd1;

  always_ff @(posedge estimator_clk)
    if (rst)
      state <= IDLE;
    else
      case (state)
        IDLE:     if (start) state <= R0_FIND;
        R0_FIND:  state <= R0_SHIFT;
        R0_SHIFT: state <= RK_FIND;
        RK_FIND:  state <= RK_SHIFT;
        RK_SHIFT: state <= ISSUE_D;
        ISSUE_D:  state <= ISSUE_P;
        ISSUE_P:  state <= WAIT_D1;
        WAIT_D1:  state <= WAIT_D2;
        WAIT_D2:  state <= TAKE_D;
        TAKE_D:   state <= P_FIND;
        P_FIND:   state <= P_SHIFT;
        P_SHIFT:  state <= WAIT_RSQ;
        WAIT_RSQ: if (rsq_ready) state <= SCALE;
        SCALE:    state <= ISSUE_C;
        ISSUE_C:  state <= WAIT_C1;
        WAIT_C1:  state <= WAIT_C2;
        WAIT_C2:  state <= WAIT_C3;
        WAIT_C3:  state <= ROUND;
        default:  if (chain == 2'd3) state <= IDLE;
                  else state <= RK_FIND;
      endcase

endmodule
