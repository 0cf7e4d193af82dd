// Block exponent unit

module huambo_exponent_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        load_old,
  input  logic [5:0]  old_value,
  input  logic [1:0]  operation,
  input  logic [39:0] accumulator,
  output logic [5:0]  exponent_new,
  output logic [7:0]  next_shift_r,
  output logic [7:0]  next_shift_x
);

  localparam logic [1:0] EXPR = 2'd1;
  localparam logic [1:0] EXPX = 2'd2;
  localparam logic [1:0] EXPSET = 2'd3;

  logic [5:0] exponent_old;
  logic [7:0] shift_r;
  logic [7:0] shift_x;

  // Measure the bit length
  logic [5:0] length;

  always_comb begin
    length = '0;
    for (int bit_index = 0; bit_index < 39; bit_index++) begin
      if (accumulator[bit_index])
        length = 6'(bit_index + 1);
    end
    if (accumulator[39])
      length = '0;
  end

  // Track the largest lengths
  logic [5:0] largest_r;
  logic [5:0] largest_x;
  logic update_r;
  logic update_x;

  assign update_r = clear | (operation == EXPR && length > largest_r);
  assign update_x = clear | (operation == EXPX && length > largest_x);

  always_ff @(posedge clk) begin
    if (update_r | rst) begin
      largest_r <= (rst | clear) ? '0 : length;
    end
  end

  always_ff @(posedge clk) begin
    if (update_x | rst) begin
      largest_x <= (rst | clear) ? '0 : length;
    end
  end

  // Take the stored exponent
  always_ff @(posedge clk) begin
    if (load_old | rst) begin
      exponent_old <= rst ? '0 : old_value;
    end
  end

  // Choose the new exponent
  logic signed [7:0] candidate_r;
  logic signed [7:0] candidate_x;
  logic signed [7:0] chosen;
  logic signed [7:0] clamped;
  logic set;

  assign candidate_r = 8'(signed'(exponent_old)) + ((signed'({2'd0, largest_r}) - 8'sd28) >>> 1);
  assign candidate_x = (signed'({2'd0, largest_x}) - 8'sd28) >>> 1;

  always_comb begin
    if (largest_r != 6'd0 && largest_x != 6'd0)
      chosen = (candidate_r > candidate_x) ? candidate_r : candidate_x;
    else if (largest_r != 6'd0)
      chosen = candidate_r;
    else if (largest_x != 6'd0)
      chosen = candidate_x;
    else
      chosen = 8'(signed'(exponent_old));
    if (chosen > 8'sd31)
      clamped = 8'sd31;
    else if (chosen < -8'sd32)
      clamped = -8'sd32;
    else
      clamped = chosen;
  end

  assign set = operation == EXPSET;

  always_ff @(posedge clk) begin
    if (set | rst) begin
      exponent_new <= rst ? '0 : clamped[5:0];
      shift_r <= rst ? '0 : clamped - 8'(signed'(exponent_old));
      shift_x <= rst ? '0 : clamped;
    end
  end

  assign next_shift_r = set ? clamped - 8'(signed'(exponent_old)) : shift_r;
  assign next_shift_x = set ? clamped : shift_x;

endmodule
