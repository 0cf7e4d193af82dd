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

  // Track the largest half excess of each part
  // The unit keeps ceil_half(length - 29) of the longest value rather than the length itself. Both grow
  // together, so the largest half is the half of the largest length.
  logic signed [6:0] half;
  logic valid_r;
  logic valid_x;
  logic signed [6:0] half_r;
  logic signed [6:0] half_x;
  logic update_r;
  logic update_x;

  assign half = (signed'({1'b0, length}) - 7'sd28) >>> 1;
  assign update_r = clear | (operation == EXPR && length != 6'd0 && (!valid_r || half > half_r));
  assign update_x = clear | (operation == EXPX && length != 6'd0 && (!valid_x || half > half_x));

  always_ff @(posedge clk) begin
    if (update_r | rst) begin
      valid_r <= ~(rst | clear);
      half_r <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (update_x | rst) begin
      valid_x <= ~(rst | clear);
      half_x <= half;
    end
  end

  // Take the stored exponent and the bounds of the shift that it leaves
  logic signed [6:0] exponent_old;
  logic signed [6:0] lowest;
  logic [5:0] highest;
  logic signed [6:0] inverse;
  logic signed [6:0] upper;

  // The highest shift is 0 to 63, so it is stored without sign
  always_ff @(posedge clk) begin
    if (load_old | rst) begin
      exponent_old <= rst ? '0 : 7'(signed'(old_value));
      lowest <= rst ? '0 : -7'sd32 - 7'(signed'(old_value));
      highest <= rst ? '0 : 6'(7'sd31 - 7'(signed'(old_value)));
      inverse <= rst ? '0 : -7'(signed'(old_value));
    end
  end

  // Choose the new exponent and both shifts
  // With the clamp moved onto each candidate, SHR_R = max(clamp(half_r), half_x - E_OLD) needs no
  // subtraction after the choice, which keeps EXPSET short for write-backs that use it a step later.
  logic signed [6:0] stored_shift;
  logic signed [6:0] snapshot_shift;
  logic signed [6:0] stored_exponent;
  logic signed [6:0] shift_r_c;
  logic signed [6:0] shift_x_c;
  logic set;
  logic signed [6:0] shift_r;
  logic signed [6:0] shift_x;

  assign upper = signed'({1'b0, highest});
  assign stored_shift = (half_r < lowest) ? lowest : (half_r > upper) ? upper : half_r;
  assign snapshot_shift = half_x + inverse;
  assign stored_exponent = (half_r + exponent_old < -7'sd32) ? -7'sd32
                         : (half_r + exponent_old > 7'sd31) ? 7'sd31 : half_r + exponent_old;

  always_comb begin
    if (valid_r && valid_x) begin
      shift_r_c = (stored_shift > snapshot_shift) ? stored_shift : snapshot_shift;
      shift_x_c = (stored_exponent > half_x) ? stored_exponent : half_x;
    end else if (valid_r) begin
      shift_r_c = stored_shift;
      shift_x_c = stored_exponent;
    end else if (valid_x) begin
      shift_r_c = snapshot_shift;
      shift_x_c = half_x;
    end else begin
      shift_r_c = 7'sd0;
      shift_x_c = exponent_old;
    end
  end

  assign set = operation == EXPSET;

  always_ff @(posedge clk) begin
    if (set | rst) begin
      exponent_new <= rst ? '0 : 6'(shift_x_c);
      shift_r <= rst ? '0 : shift_r_c;
      shift_x <= rst ? '0 : shift_x_c;
    end
  end

  assign next_shift_r = 8'(set ? shift_r_c : shift_r);
  assign next_shift_x = 8'(set ? shift_x_c : shift_x);

endmodule
