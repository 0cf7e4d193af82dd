// Update sequencer

module huambo_sequencer #(
  parameter int LANES = 4,
  localparam int WIDTH = 35 * LANES + 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             blk_valid,
  input  logic             clearing,
  output logic             engine_idle,
  output logic             start,
  output logic             active,
  output logic             context_step,
  output logic [WIDTH-1:0] word,
  output logic [WIDTH-1:0] next_word
);

  logic running;
  logic finish;
  logic next_running;
  logic [8:0] address;
  logic [2:0] phase;
  logic [WIDTH-1:0] rom_word;
  logic [WIDTH-1:0] first_word;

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
  assign finish = active & word[WIDTH-1];
  assign next_running = active & ~finish;
  assign next_word = next_running ? rom_word : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else begin
      running <= next_running;
    end
  end

  // Hold the first word and address while idle
  // These registers take no reset, to keep the reset out of the schedule decode. They hold the first word
  // one cycle after the reset takes the engine out of its update.
  always_ff @(posedge clk) begin
    address <= next_running ? address + 9'd1 : 9'd1;
    word <= next_running ? rom_word : first_word;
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
