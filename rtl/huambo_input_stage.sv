// Snapshot input stage
module huambo_input_stage (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         snap_valid,
  input  logic [127:0] snap_data,
  input  logic [7:0]   snap_tag,
  output logic         snap_ready,
  input  logic [95:0]  coef_active,
  input  logic         engine_idle,
  output logic         blk_valid,
  output logic [511:0] blk_data,
  output logic [7:0]   blk_tag,
  output logic         block_dropped
);

  logic         accept;
  logic         first_beat;
  logic         tag_differs;
  logic [1:0]   beat_index;
  logic [1:0]   open_count;
  logic [7:0]   open_tag;
  logic         started;
  logic         accepted_1;
  logic         accepted_2;
  logic         accepted_3;
  logic [127:0] beat_data;
  logic [7:0]   beat_tag;
  logic [1:0]   beat_position;
  logic [143:0] block_coef;
  logic [143:0] coef_digits;
  logic         gate_enable;
  logic         stage_clk;
  logic         partial_valid;
  logic         sum_valid;

  assign accept = snap_valid & snap_ready;

  // Frame beats into blocks
  assign tag_differs = snap_tag != open_tag;
  assign first_beat  = (open_count == 2'd0) | tag_differs;
  assign beat_index  = first_beat ? 2'd0 : open_count;

  always_ff @(posedge core_clk)
    if (accept | rst)
      open_count <= rst ? 2'd0 : beat_index + 2'd1;

  always_ff @(posedge core_clk)
    if (accept & first_beat)
      open_tag <= snap_tag;

  always_ff @(posedge core_clk)
    block_dropped <= ~rst & accept & (open_count != 2'd0) & tag_differs;

  // Capture the accepted beat, then step chains 2 and 3 into the multiplier slot
  always_ff @(posedge core_clk)
    if (accept | accepted_1 | accepted_2)
      beat_data <= accept ? snap_data : {beat_data[127:96], beat_data[127:64], beat_data[31:0]};

  always_ff @(posedge core_clk)
    if (accept) begin
      beat_tag      <= snap_tag;
      beat_position <= beat_index;
    end

  // Take the coefficient set with the first beat of a block as Booth digits, rotating it once per chain
  for (genvar part = 0; part < 6; part++) begin : coef_encode
    huambo_input_booth_encode #(.WIDTH(16)) encode (
      .value  (coef_active[16 * part +: 16]),
      .digits (coef_digits[24 * part +: 24])
    );
  end

  always_ff @(posedge core_clk)
    if ((accept & first_beat) | accepted_1 | accepted_2 | accepted_3)
      block_coef <= accept ? coef_digits : {block_coef[47:0], block_coef[143:48]};

  // Pace beats and hold a fourth beat until the engine is idle
  always_ff @(posedge core_clk) begin
    accepted_1 <= ~rst & accept;
    accepted_2 <= ~rst & accepted_1;
    accepted_3 <= ~rst & accepted_2;
  end

  always_ff @(posedge core_clk)
    started <= ~rst & (started | engine_idle);

  always_ff @(posedge core_clk)
    snap_ready <= ~rst & (started | engine_idle) & ~accept & ~accepted_1 & ~accepted_2
                & ((open_count != 2'd3) | engine_idle);

  // Open the stage clock from the accepted beat until the pipeline drains
  always_ff @(posedge core_clk)
    gate_enable <= rst | accept | accepted_1 | accepted_2 | partial_valid | sum_valid | blk_valid;

  huambo_clock_gate stage_gate (
    .clk         (core_clk),
    .enable      (gate_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Multiply the chain in slot 1 by its coefficient, in carry-save form
  logic [1:0]       partial_chain;
  logic [1:0]       partial_position;
  logic [1:0][32:0] partial_real;
  logic [1:0][32:0] partial_imag;
  logic [1:0][32:0] tree_real;
  logic [1:0][32:0] tree_imag;
  logic [16:0]      sample_real;
  logic [16:0]      sample_imag;
  logic [23:0]      coef_real;
  logic [23:0]      coef_imag;
  logic [23:0]      coef_imag_negated;
  logic             chain_step;

  assign sample_real       = {beat_data[47], beat_data[47:32]};
  assign sample_imag       = {beat_data[63], beat_data[63:48]};
  assign coef_real         = block_coef[23:0];
  assign coef_imag         = block_coef[47:24];
  assign coef_imag_negated = coef_imag ^ {8{3'b100}};
  assign chain_step        = accepted_1 | accepted_2 | accepted_3;

  // Add 2^13 for rounding in both trees
  huambo_input_product_tree #(.A_WIDTH(17), .DIGITS(8), .TERMS(2)) multiply_real (
    .multiplicand ({sample_imag, sample_real}),
    .digits       ({coef_imag_negated, coef_real}),
    .addend       (33'd8192),
    .sum          (tree_real[0]),
    .carry        (tree_real[1])
  );

  huambo_input_product_tree #(.A_WIDTH(17), .DIGITS(8), .TERMS(2)) multiply_imag (
    .multiplicand ({sample_real, sample_imag}),
    .digits       ({coef_imag, coef_real}),
    .addend       (33'd8192),
    .sum          (tree_imag[0]),
    .carry        (tree_imag[1])
  );

  always_ff @(posedge stage_clk)
    if (chain_step | partial_valid | rst)
      partial_valid <= ~rst & chain_step;

  always_ff @(posedge stage_clk)
    if (chain_step) begin
      partial_chain    <= {accepted_2 | accepted_3, accepted_1 | accepted_3};
      partial_position <= beat_position;
    end

  // Load the stage words on every stage clock, since their operands only move while a beat is in work
  // The two low bits of each carry word are always zero, so they are not stored.
  always_ff @(posedge stage_clk) begin
    partial_real[0] <= tree_real[0];
    partial_real[1][32:2] <= tree_real[1][32:2];
    partial_imag[0] <= tree_imag[0];
    partial_imag[1][32:2] <= tree_imag[1][32:2];
  end

  assign partial_real[1][1:0] = 2'b00;
  assign partial_imag[1][1:0] = 2'b00;

  // Resolve the carry-save words
  logic [1:0]  sum_chain;
  logic [1:0]  sum_position;
  logic [32:0] sum_real;
  logic [32:0] sum_imag;

  always_ff @(posedge stage_clk)
    if (partial_valid | sum_valid | rst)
      sum_valid <= ~rst & partial_valid;

  always_ff @(posedge stage_clk)
    if (partial_valid) begin
      sum_chain    <= partial_chain;
      sum_position <= partial_position;
    end

  always_ff @(posedge stage_clk) begin
    sum_real <= partial_real[0] + partial_real[1];
    sum_imag <= partial_imag[0] + partial_imag[1];
  end

  // Round and saturate
  logic [31:0] corrected;

  huambo_input_round round_real (.biased(sum_real), .result(corrected[15:0]));
  huambo_input_round round_imag (.biased(sum_imag), .result(corrected[31:16]));

  // Store beats 1 to 3 of the open block
  logic [383:0] pending;

  for (genvar position = 0; position < 3; position++) begin : pending_beat
    always_ff @(posedge stage_clk)
      if (accepted_1 & (beat_position == position))
        pending[128 * position +: 32] <= beat_data[31:0];

    for (genvar chain = 1; chain < 4; chain++) begin : pending_chain
      always_ff @(posedge stage_clk)
        if (sum_valid & (sum_position == position) & (sum_chain == chain))
          pending[128 * position + 32 * chain +: 32] <= corrected;
    end
  end

  // Present the block when the fourth beat is corrected
  logic block_copy;

  assign block_copy = accepted_2 & (beat_position == 2'd3);

  always_ff @(posedge stage_clk)
    if (block_copy) begin
      blk_data[383:0] <= pending;
      blk_tag         <= beat_tag;
    end

  always_ff @(posedge stage_clk)
    if (accepted_1 & (beat_position == 2'd3))
      blk_data[415:384] <= beat_data[31:0];

  for (genvar chain = 1; chain < 4; chain++) begin : last_chain
    always_ff @(posedge stage_clk)
      if (sum_valid & (sum_position == 2'd3) & (sum_chain == chain))
        blk_data[384 + 32 * chain +: 32] <= corrected;
  end

  always_ff @(posedge stage_clk)
    if (sum_valid | blk_valid | rst)
      blk_valid <= ~rst & sum_valid & (sum_position == 2'd3) & (sum_chain == 2'd3);

endmodule
