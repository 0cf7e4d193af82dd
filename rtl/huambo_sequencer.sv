// Update sequencer

module huambo_sequencer #(
  parameter int LANES = 3,
  localparam int WIDTH = 35 * LANES + 14,
  localparam int CONTROL = 35 * LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  blk_valid,
  input  logic                  clearing,
  output logic                  engine_idle,
  output logic                  running,
  output logic                  start,
  output logic                  context_step,
  output logic [WIDTH-1:0]      word,
  output logic [WIDTH-1:0]      issue_word,
  output logic                  load_word,
  output logic [LANES-1:0][6:0] next_address_a,
  output logic [LANES-1:0][6:0] next_address_b,
  output logic [WIDTH-1:0]      next_word
);

  logic active;
  logic finish;
  logic next_running;
  logic [8:0] address;
  logic [2:0] phase;
  logic [WIDTH-1:0] rom_word;
  logic [WIDTH-1:0] first_word;
  logic [WIDTH-1:0] loading_word;
  logic [WIDTH-1:0] ahead_word;
  logic [WIDTH-1:0] restart_word;
  logic [LANES-1:0][6:0] ahead_address_a;
  logic [LANES-1:0][6:0] ahead_address_b;

  // Read the schedule one step ahead
  huambo_schedule_rom u_rom (
    .step (address),
    .word (rom_word)
  );

  // Keep the first word ready while idle
  huambo_schedule_rom u_first_word (
    .step (9'd0),
    .word (first_word)
  );

  // Step through the schedule
  assign engine_idle = ~running & ~clearing;
  assign start = blk_valid & engine_idle;
  assign active = running | start;

  // Qualify the word in force
  // While idle the word register holds the first word, a constant, so a field that the first word
  // leaves clear issues from the running flop alone and never waits for the block handshake.
  // Each eighth of the word takes its select from a copy of the running flop, because one flop fanned
  // out to the whole word and every clock gate enable behind it and missed setup by 107 ps at the slow
  // corner. Synthesis keeps the copies apart.
  for (genvar copy = 0; copy < 8; copy++) begin : g_running
    logic running_copy;

    always_ff @(posedge clk) begin
      if (rst) begin
        running_copy <= 1'b0;
      end else begin
        running_copy <= next_running;
      end
    end
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_issue
    assign issue_word[bit_index] = g_running[bit_index * 8 / WIDTH].running_copy ? word[bit_index] : first_word[bit_index] & start;
  end
  assign finish = issue_word[WIDTH-1];
  assign next_running = active & ~finish;
  assign next_word = next_running ? rom_word : '0;
  assign loading_word = next_running ? rom_word : first_word;
  assign load_word = active | rst;

  // Read the operand addresses a step early
  // The operand addresses of the word being loaded come from a flop that holds them for the address in
  // force, read from a second copy of the schedule a step ahead. The working file decodes its read
  // selects from them, and a decode behind the ROM missed setup by 27 ps at the slow corner. The flop
  // loads with the address, so it always holds the schedule's addresses for the address in force.
  huambo_schedule_rom u_ahead (
    .step (address + 9'd1),
    .word (ahead_word)
  );

  huambo_schedule_rom u_restart (
    .step (9'd1),
    .word (restart_word)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    always_ff @(posedge clk) begin
      if (load_word) begin
        ahead_address_a[lane] <= next_running ? ahead_word[35*lane+7:35*lane+1] : restart_word[35*lane+7:35*lane+1];
        ahead_address_b[lane] <= next_running ? ahead_word[35*lane+14:35*lane+8] : restart_word[35*lane+14:35*lane+8];
      end
    end

    assign next_address_a[lane] = next_running ? ahead_address_a[lane] : first_word[35*lane+7:35*lane+1];
    assign next_address_b[lane] = next_running ? ahead_address_b[lane] : first_word[35*lane+14:35*lane+8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= next_running;
    end
  end

  // Load the next word and address in every active step
  // The reset only opens the enable, so it stays out of the schedule decode.
  always_ff @(posedge clk) begin
    if (load_word) begin
      address <= next_running ? address + 9'd1 : 9'd1;
    end
  end

  // Store the word
  // Bits that no word of the schedule sets are not stored. The generator lists them with the ROM for
  // the lane count that it was built for, and a model test checks the list against the ROM of each
  // lane count.
  localparam logic [WIDTH-1:0] UNSET = huambo_schedule_pkg::UNSET_BITS;

  // The lanes keep no shift source from 4 to 7, and the reciprocal square root no slot over 1, so a
  // schedule that uses them is refused.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift_source
    if (!UNSET[35*lane+28]) begin : g_refused
      $fatal(1, "The schedule selects a shift source from 4 to 7 in lane %0d, which the lanes do not keep", lane);
    end
  end

  if (!UNSET[CONTROL+5]) begin : g_slot
    $fatal(1, "The schedule uses reciprocal square root slot 2 or 3, which the unit does not keep");
  end

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_word
    if (UNSET[bit_index]) begin : g_unset
      assign word[bit_index] = 1'b0;
    end else begin : g_stored
      always_ff @(posedge clk) begin
        if (load_word) begin
          word[bit_index] <= loading_word[bit_index];
        end
      end
    end
  end

  // Mark the load steps
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[1:0], start};
    end
  end

  assign context_step = phase[2];

endmodule
