// Huambo-RBF top-level testbench
module huambo_rbf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Figures from the documents, LATENCY and INTERVAL for the default LANES of 3 (the algorithm's schedule figures)
  localparam real RING_PERIOD_NS = 8.138;
  localparam real RESET_MINIMUM_NS = 4 * RING_PERIOD_NS;
  localparam int LATENCY = 285;
  localparam int INTERVAL_MAXIMUM = 393;
  localparam int INTERVAL = 286;
  localparam int CLEAR_CYCLES = 256;
  localparam int DUT_HOP = 2;
  localparam int NODES = 5;
  localparam logic [31:0] ID_VALUE = 32'h48524246;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_SQRT_LAMBDA = 8'h08;
  localparam logic [7:0] ADDRESS_CAL_WINDOW = 8'h0C;
  localparam logic [7:0] ADDRESS_COEF1 = 8'h10;
  localparam logic [7:0] ADDRESS_MEAS1 = 8'h1C;
  localparam logic [7:0] ADDRESS_UPDATES = 8'h28;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h2C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h30;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h34;
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_RESET = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_OPCODE = 8'h03;
  localparam logic [7:0] STATUS_BUSY = 8'h04;

  // A core_clk period at which the round trip of the ring crossing no longer fits a frame
  localparam real SLOW_CORE_PERIOD_NS = 12.0;

  // Bench limits
  localparam int MAX_RECORDS = 512;
  localparam int MAX_UPDATES = 512;
  localparam int MAX_SETS = 64;
  localparam int MAX_LOOPBACK = 256;
  localparam int MAX_LAUNCHES = 1024;
  localparam int NEVER = 32'h3fffffff;
  localparam int BEAT_TIMEOUT = 5000;
  localparam int RING_TIMEOUT = 200;
  localparam logic [31:0] SENTINEL = 32'hDEADBEEF;

  // Procedural code runs SETTLE_NS after a clock edge and assigns with blocking statements, because Verilator
  // runs a non-blocking assignment in an initial block as a blocking one, which would race with the design.
  localparam real SETTLE_NS = 0.1;

  // Clocks, resets and scan
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic model_rst_n = 1'b0;
  real  core_period_ns = 1.01725;
  real  ring_phase_ns = 3.0;
  real  core_edge_time = 0.0;
  real  ring_edge_time = 0.0;
  int   core_edge = 0;
  int   ring_edge = 0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  // Streams
  logic         snap_valid = 1'b0;
  logic [127:0] snap_data = '0;
  logic [7:0]   snap_tag = 8'h00;
  logic         snap_ready;
  logic         lb_valid = 1'b0;
  logic [159:0] lb_data = '0;
  logic         eig_valid;
  logic [127:0] eig_data;
  logic [7:0]   eig_tag;

  // Ring of modelled nodes around the block
  logic       host_valid = 1'b0;
  logic [7:0] host_data = 8'h00;
  logic       before0_valid, before1_valid, after0_valid, after1_valid;
  logic [7:0] before0_data, before1_data, after0_data, after1_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  int         executed [4];

  huambo_rbf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data),
    .snap_tag       (snap_tag),
    .snap_ready     (snap_ready),
    .lb_valid       (lb_valid),
    .lb_data        (lb_data),
    .eig_valid      (eig_valid),
    .eig_data       (eig_data),
    .eig_tag        (eig_tag),
    .ring_in_valid  (before1_valid),
    .ring_in_data   (before1_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  huambo_tb_ring_node #(.NODE(8'h10)) before0 (
    .ring_clk(ring_clk), .rst_n(model_rst_n), .in_valid(host_valid), .in_data(host_data),
    .out_valid(before0_valid), .out_data(before0_data), .executed(executed[0]));
  huambo_tb_ring_node #(.NODE(8'h11)) before1 (
    .ring_clk(ring_clk), .rst_n(model_rst_n), .in_valid(before0_valid), .in_data(before0_data),
    .out_valid(before1_valid), .out_data(before1_data), .executed(executed[1]));
  huambo_tb_ring_node #(.NODE(8'h20)) after0 (
    .ring_clk(ring_clk), .rst_n(model_rst_n), .in_valid(ring_out_valid), .in_data(ring_out_data),
    .out_valid(after0_valid), .out_data(after0_data), .executed(executed[2]));
  huambo_tb_ring_node #(.NODE(8'h21)) after1 (
    .ring_clk(ring_clk), .rst_n(model_rst_n), .in_valid(after0_valid), .in_data(after0_data),
    .out_valid(after1_valid), .out_data(after1_data), .executed(executed[3]));

  int ring_errors;

  huambo_tb_ring_checker ring_checker (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .in_valid(before1_valid), .in_data(before1_data),
    .out_valid(ring_out_valid), .out_data(ring_out_data),
    .errors(ring_errors));

  // Eigenvector checker
  logic         snap_last = 1'b0;
  int           expect_index = 0;
  logic [7:0]   expect_tag = 8'h00;
  logic [127:0] expect_column0 = '0;
  logic [127:0] expect_column1 = '0;
  logic         core_quiet;
  int           updates_seen, updates_lost, updates_pending, eig_errors;
  int           latency_min, latency_max;

  huambo_tb_eig_checker eig_checker (
    .core_clk(core_clk), .core_edge(core_edge), .core_quiet(core_quiet),
    .snap_valid(snap_valid), .snap_ready(snap_ready), .snap_last(snap_last),
    .expect_index(expect_index), .expect_tag(expect_tag),
    .expect_column0(expect_column0), .expect_column1(expect_column1),
    .eig_valid(eig_valid), .eig_data(eig_data), .eig_tag(eig_tag),
    .latency_expected(LATENCY),
    .updates(updates_seen), .lost(updates_lost), .pending(updates_pending),
    .errors(eig_errors), .latency_min(latency_min), .latency_max(latency_max));

  // Test vectors
  string        test = "";
  string        folder = "";
  string        cases = "tests/cases";
  int           seed = 1;
  logic [31:0]  params [0:5];
  logic [31:0]  coefs [0:3*MAX_SETS-1];
  logic [127:0] blocks [0:5*MAX_RECORDS-1];
  logic [127:0] expected [0:3*MAX_UPDATES-1];
  logic [159:0] loopback [0:MAX_LOOPBACK-1];
  logic [31:0]  measured [0:2];
  int           record_count = 0;
  int           update_count = 0;
  int           loopback_length = 0;
  int           set_count = 0;

  // Bench state
  int          errors = 0;
  logic [31:0] random_state = 32'h2545F491;
  logic [31:0] loopback_random = 32'h9E3779B9;
  int          next_update = 0;
  int          dropped_expected = 0;
  int          updates_at_reset = 0;
  logic        block_open = 1'b0;
  int          active_source = -1;
  logic        calibrated = 1'b0;
  logic [31:0] control = 32'h0;
  logic [31:0] scratch = 32'h0;
  int          model_expected [4];
  logic        ring_lock = 1'b0;
  int          launches [MAX_LAUNCHES];
  int          launch_count = 0;
  int          last_taken_edge = -100;
  logic        core_started = 1'b0;
  real         steady_start_ns = 0.0;
  real         steady_end_ns = 0.0;

  // Reset episodes, counted as the first edge after each change of a port
  int core_fall_edge = 1;
  int core_rise_edge = NEVER;
  int core_fall_ring_edge = 1;
  int core_rise_ring_edge = NEVER;
  int ring_fall_edge = 1;
  int ring_rise_edge = NEVER;

  // Loopback driver state
  int lb_mode = 0;
  int lb_position = 0;
  int lb_wait = 0;
  int lb_burst = 0;

  // Ring host receiver
  int          return_length = 0;
  logic [95:0] return_bytes = '0;
  int          received_count = 0;
  int          received_taken = 0;
  int          received_length [16];
  logic [95:0] received_bytes [16];

  assign core_quiet = (core_edge + 1 >= core_fall_edge + 4) && (core_edge + 1 <= core_rise_edge + 3);

  // ------------------------------------------------------------------
  // Clocks and edge counters

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 32'h1;
    loopback_random = random_state ^ 32'h9E3779B9;
    ring_phase_ns = 0.6 + 3.3 * real'((seed * 7919) % 1000) / 1000.0;
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
    core_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    ring_edge_time = $realtime;
  end

  // ------------------------------------------------------------------
  // Small helpers

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %s", text);
  endtask

  task automatic abort(input string text);
    $display("ERROR %s", text);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic logic [127:0] random_beat();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(SETTLE_NS);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
    #(SETTLE_NS);
  endtask

  // Wait until no clock edge is within 30 ps, so a reset never changes on an edge.
  task automatic away_from_edges();
    real now;
    for (int tries = 0; tries < 100; tries++) begin
      now = $realtime;
      if (now - core_edge_time > 0.03 && core_edge_time + core_period_ns - now > 0.03 &&
          now - ring_edge_time > 0.03 && ring_edge_time + RING_PERIOD_NS - now > 0.03) return;
      #0.05;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic set_core_reset(input logic level);
    away_from_edges();
    core_rst_n = level;
    if (!level) begin
      core_fall_edge = core_edge + 1;
      core_rise_edge = NEVER;
      core_fall_ring_edge = ring_edge + 1;
      core_rise_ring_edge = NEVER;
    end else begin
      core_rise_edge = core_edge + 1;
      core_rise_ring_edge = ring_edge + 1;
    end
  endtask

  task automatic set_ring_reset(input logic level);
    away_from_edges();
    ring_rst_n = level;
    if (!level) begin
      ring_fall_edge = ring_edge + 1;
      ring_rise_edge = NEVER;
    end else begin
      ring_rise_edge = ring_edge + 1;
    end
  endtask

  // Forget what the core held.
  task automatic note_core_reset();
    block_open = 1'b0;
    active_source = -1;
    calibrated = 1'b0;
    control = 32'h0;
    scratch = 32'h0;
    updates_at_reset = updates_seen;
    dropped_expected = 0;
  endtask

  // Wait until a frame may start at the block after a ring reset (edge 6 after the rise).
  task automatic wait_ring_ready();
    ring_cycles(1);
    while (ring_edge + 1 + 8 * DUT_HOP < ring_rise_edge + 5) ring_cycles(1);
  endtask

  // ------------------------------------------------------------------
  // Stream monitors

  always @(posedge core_clk) begin
    int edge_now;
    edge_now = core_edge + 1;
    if (core_quiet) core_started = 1'b1;
    if (core_started) begin
      if (snap_ready && edge_now >= core_fall_edge + 4 && edge_now <= core_rise_edge + CLEAR_CYCLES - 1)
        fail($sformatf("snap_ready is high at core_clk edge %0d, in reset or in the status clear", edge_now));
      if (snap_ready && edge_now - last_taken_edge <= 3)
        fail($sformatf("snap_ready is high %0d cycles after a beat was taken", edge_now - last_taken_edge));
      if (snap_valid && snap_ready) last_taken_edge = edge_now;
      if (snap_valid && snap_ready && snap_last && launch_count < MAX_LAUNCHES) begin
        launches[launch_count] = edge_now;
        launch_count++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Loopback driver: 1 every eight cycles, 2 a counted burst at random spacing, 3 two samples three cycles apart

  function automatic int loopback_spacing();
    loopback_random ^= loopback_random << 13;
    loopback_random ^= loopback_random >> 17;
    loopback_random ^= loopback_random << 5;
    return 4 + int'(loopback_random % 21);
  endfunction

  always @(posedge core_clk) begin
    lb_valid <= 1'b0;
    if (lb_mode != 0 && loopback_length > 0) begin
      if (lb_wait > 0) begin
        lb_wait <= lb_wait - 1;
      end else begin
        lb_valid <= 1'b1;
        lb_data <= loopback[lb_position];
        lb_position <= (lb_position + 1) % loopback_length;
        if (lb_mode == 1) begin
          lb_wait <= 7;
        end else begin
          lb_wait <= lb_mode == 2 ? loopback_spacing() - 1 : 2;
          lb_burst <= lb_burst - 1;
          if (lb_burst <= 1) lb_mode <= 0;
        end
      end
    end
  end

  task automatic loopback_start();
    lb_wait = 0;
    lb_mode = 1;
  endtask

  task automatic loopback_stop();
    lb_mode = 0;
  endtask

  // ------------------------------------------------------------------
  // Ring host

  always @(posedge ring_clk) begin
    if (after1_valid) begin
      if (return_length < 12) return_bytes[8 * return_length +: 8] <= after1_data;
      return_length <= return_length + 1;
    end else if (return_length > 0) begin
      received_length[received_count % 16] <= return_length;
      received_bytes[received_count % 16] <= return_bytes;
      received_count <= received_count + 1;
      return_length <= 0;
      return_bytes <= '0;
    end
  end

  function automatic logic [95:0] frame(input logic [7:0] hop, input logic [7:0] opcode, input logic [7:0] address,
                                        input logic [31:0] data);
    return {32'h0, 8'h00, data, address, opcode, hop};
  endfunction

  task automatic ring_acquire();
    while (ring_lock) ring_cycles(1);
    ring_lock = 1'b1;
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  // Send a run of bytes from the ring_clk edge that the caller stands on, which must follow an idle edge.
  // The block samples its byte 0 at edge_dut.
  task automatic ring_send_now(input logic [95:0] bytes, input int length, output int edge_dut);
    edge_dut = ring_edge + 1 + 8 * DUT_HOP;
    for (int k = 0; k < length; k++) begin
      host_valid = 1'b1;
      host_data = bytes[8 * k +: 8];
      ring_cycles(1);
    end
    host_valid = 1'b0;
    host_data = 8'h00;
  endtask

  task automatic ring_receive(output logic [95:0] bytes, output int length, input int timeout);
    int waited = 0;
    while (received_taken == received_count && waited < timeout) begin
      ring_cycles(1);
      waited++;
    end
    if (received_taken == received_count) begin
      length = -1;
      bytes = '0;
    end else begin
      bytes = received_bytes[received_taken % 16];
      length = received_length[received_taken % 16];
      received_taken++;
    end
  endtask

  // One frame to node number hop (0 and 1 before the block, 2 the block, 3 and 4 after it) and its answer.
  task automatic node_access(input int hop, input logic [7:0] opcode, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] data_back, output logic [7:0] status);
    logic [95:0] bytes;
    int length;
    int edge_dut;
    ring_acquire();
    ring_cycles(1);
    ring_send_now(frame(8'(hop), opcode, address, data), 8, edge_dut);
    ring_receive(bytes, length, RING_TIMEOUT);
    ring_release();
    data_back = bytes[55:24];
    status = bytes[63:56];
    if (length != 8) begin
      fail($sformatf("ring frame to node %0d (opcode %0d, address 0x%02h) came back as a run of %0d bytes", hop, opcode, address, length));
      status = 8'hFF;
    end else if (bytes[7:0] != 8'(hop - NODES) || bytes[15:8] != opcode || bytes[23:16] != address) begin
      fail($sformatf("ring frame to node %0d came back with hop %0d, opcode %0d, address 0x%02h", hop, bytes[7:0], bytes[15:8], bytes[23:16]));
    end
    if (hop >= 0 && hop < NODES && hop != DUT_HOP && length == 8) model_expected[hop > DUT_HOP ? hop - 1 : hop]++;
  endtask

  task automatic register_access(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] data_back, output logic [7:0] status);
    node_access(DUT_HOP, opcode, address, data, data_back, status);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] data_back;
    logic [7:0] status;
    register_access(OPCODE_WRITE, address, data, data_back, status);
    if (status != STATUS_OK) fail($sformatf("write of 0x%08h to 0x%02h: status %0d", data, address, status));
    if (data_back != data) fail($sformatf("write to 0x%02h: data bytes changed to 0x%08h", address, data_back));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    register_access(OPCODE_READ, address, 32'hA5C3_5A3C, data, status);
    if (status != STATUS_OK) fail($sformatf("read of 0x%02h: status %0d", address, status));
  endtask

  task automatic register_check(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data != value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // ------------------------------------------------------------------
  // Configuration and calibration

  task automatic configure();
    register_check(ADDRESS_ID, ID_VALUE, "ID");
    register_write(ADDRESS_SQRT_LAMBDA, params[0]);
    register_write(ADDRESS_CAL_WINDOW, params[1]);
    $display("configured: SQRT_LAMBDA 0x%04h, CAL_WINDOW %0d", params[0][15:0], params[1]);
  endtask

  task automatic write_control(input logic [31:0] value);
    register_write(ADDRESS_CONTROL, value);
    control = value;
  endtask

  task automatic read_cal_count(output int count);
    logic [31:0] data;
    register_read(ADDRESS_STATUS, data);
    count = int'(data[15:8]);
  endtask

  task automatic check_measured();
    logic [31:0] data;
    for (int k = 0; k < 3; k++) begin
      register_read(ADDRESS_MEAS1 + 8'(4 * k), data);
      if (data != measured[k]) fail($sformatf("MEAS%0d reads 0x%08h, the model gives 0x%08h", k + 1, data, measured[k]));
    end
  endtask

  // Run the estimator on the loopback sequence until one window has ended, and check its coefficients.
  task automatic calibrate();
    int count = 0;
    int polls = 0;
    if (loopback_length == 0) abort($sformatf("run %s needs a loopback sequence (NL = 0 in params.hex)", test));
    if (lb_mode == 0) loopback_start();
    write_control(control | 32'h1);
    while (count == 0 && polls < 100) begin
      ring_cycles(16);
      read_cal_count(count);
      polls++;
    end
    if (count == 0) abort("calibration: CAL_COUNT stays 0");
    check_measured();
    calibrated = 1'b1;
    $display("calibration done: CAL_COUNT %0d, measured coefficients %08h %08h %08h", count, measured[0], measured[1], measured[2]);
  endtask

  // Make the coefficient source of a record active before its first beat.
  task automatic select_source(input int source);
    if (source == active_source) return;
    if (source == 8'hFF) begin
      if (!calibrated) calibrate();
      write_control(control | 32'h2);
    end else begin
      if (source >= set_count) abort($sformatf("record names coefficient set %0d of %0d", source, set_count));
      for (int k = 0; k < 3; k++) register_write(ADDRESS_COEF1 + 8'(4 * k), coefs[3 * source + k]);
      if (control[1]) write_control(control & ~32'h2);
    end
    active_source = source;
  endtask

  // ------------------------------------------------------------------
  // Snapshot driver

  task automatic snapshot_idle();
    snap_valid = 1'b0;
    snap_last = 1'b0;
    snap_data = random_beat();
    snap_tag = 8'(next_random());
  endtask

  // Offer a beat from the core_clk edge that the caller stands on and return at the edge that takes it.
  task automatic offer_beat(input logic [127:0] data, input logic [7:0] tag, input logic last, input int update);
    int waited = 0;
    logic taken;
    snap_valid = 1'b1;
    snap_data = data;
    snap_tag = tag;
    snap_last = last;
    if (last) begin
      expect_index = update;
      expect_tag = expected[3 * update][7:0];
      expect_column0 = expected[3 * update + 1];
      expect_column1 = expected[3 * update + 2];
    end
    do begin
      taken = snap_ready;
      core_cycles(1);
      waited++;
      if (waited > BEAT_TIMEOUT) abort($sformatf("snap_ready stays low for %0d cycles", BEAT_TIMEOUT));
    end while (!taken);
    snapshot_idle();
  endtask

  // Gap styles between beats
  localparam int GAP_NONE = 0;
  localparam int GAP_RANDOM = 1;

  task automatic beat_gap(input int style);
    int length;
    if (style == GAP_NONE) return;
    length = random_range(0, 9);
    if (length >= 7) length = random_range(20, 120);
    if (random_range(0, 15) == 0) length = random_range(300, 700);
    if (length == 0) return;
    snapshot_idle();
    core_cycles(length);
  endtask

  // Send one record of blocks.hex, with a coefficient change after its first beat if change_inside is set.
  task automatic send_record(input int record, input int style, input logic change_inside);
    logic [127:0] header;
    logic [7:0] tag;
    int source;
    int beats;
    header = blocks[5 * record];
    tag = header[7:0];
    source = int'(header[15:8]);
    beats = int'(header[19:16]);
    if (beats < 1 || beats > 4) abort($sformatf("record %0d has %0d beats", record, beats));
    select_source(source);
    core_cycles(1);
    if (beats == 4) begin
      if (next_update >= update_count) abort($sformatf("record %0d has no expected update", record));
      if (expected[3 * next_update][7:0] != tag)
        abort($sformatf("record %0d has tag %0d, its expected update tag %0d", record, tag, expected[3 * next_update][7:0]));
    end
    for (int beat = 0; beat < beats; beat++) begin
      offer_beat(blocks[5 * record + 1 + beat], tag, beat == 3, next_update);
      if (beat == 0 && block_open) dropped_expected++;
      if (beat == 0) block_open = 1'b1;
      if (beat == 0 && change_inside) change_coefficients_inside(record);
      if (beat < beats - 1) beat_gap(style);
    end
    if (beats == 4) begin
      next_update++;
      block_open = 1'b0;
    end
    beat_gap(style);
  endtask

  // Write the next record's set between the first and fourth beat, which this block must not use.
  task automatic change_coefficients_inside(input int record);
    int next_source;
    if (record + 1 >= record_count) return;
    next_source = int'(blocks[5 * (record + 1)][15:8]);
    if (next_source == active_source || next_source == 8'hFF) return;
    snapshot_idle();
    select_source(next_source);
    $display("record %0d: coefficient set %0d written between its first and second beat", record, next_source);
  endtask

  task automatic wait_updates_done();
    int waited = 0;
    while (updates_pending > 0 && waited < 4 * LATENCY + 1000) begin
      core_cycles(1);
      waited++;
    end
    if (updates_pending > 0) fail($sformatf("%0d update(s) never came out", updates_pending));
    core_cycles(8);
  endtask

  // Wait until snap_ready is high again after a core reset.
  task automatic wait_snap_ready();
    int waited = 0;
    core_cycles(1);
    while (!snap_ready && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (!snap_ready) fail("snap_ready does not rise within 2000 cycles of the reset");
  endtask

  // ------------------------------------------------------------------
  // Checks at the end of a run

  task automatic check_counters();
    logic [31:0] data;
    register_check(ADDRESS_UPDATES, 32'(updates_seen - updates_at_reset), "UPDATES");
    register_check(ADDRESS_DROPPED, 32'(dropped_expected), "DROPPED");
    register_read(ADDRESS_STATUS, data);
    if (data[0]) fail("STATUS.OVERRUN is set");
    check_counters_nodes();
  endtask

  task automatic check_counters_nodes();
    for (int k = 0; k < 4; k++)
      if (executed[k] != model_expected[k])
        fail($sformatf("modelled ring node %0d executed %0d frames, expected %0d", k < 2 ? k : k + 1, executed[k], model_expected[k]));
  endtask

  task automatic finish_run();
    int total;
    wait_updates_done();
    if (launch_count > 0 && updates_seen > 0) $display("FIGURE latency_cycles %0d", latency_max);
    if (updates_seen > 0 && latency_min != latency_max) fail($sformatf("latency ranges from %0d to %0d", latency_min, latency_max));
    if (next_update != update_count) fail($sformatf("%0d of %0d expected updates were sent", next_update, update_count));
    total = errors + eig_errors + ring_errors;
    $display("%s: %0d update(s) checked, %0d lost to resets, %0d error(s)", test, updates_seen, updates_lost, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Vectors

  task automatic load_vectors();
    folder = {cases, "/", test};
    foreach (params[k]) params[k] = SENTINEL;
    $readmemh({folder, "/params.hex"}, params);
    if (params[5] == SENTINEL) abort($sformatf("%s/params.hex is missing or short", folder));
    record_count = int'(params[2]);
    update_count = int'(params[3]);
    loopback_length = int'(params[4]);
    set_count = int'(params[5]);
    if (record_count > MAX_RECORDS || update_count > MAX_UPDATES || set_count > MAX_SETS || loopback_length > MAX_LOOPBACK)
      abort("the vectors are larger than the bench's arrays");
    foreach (coefs[k]) coefs[k] = SENTINEL;
    foreach (measured[k]) measured[k] = SENTINEL;
    foreach (blocks[k]) blocks[k] = '0;
    foreach (expected[k]) expected[k] = '0;
    foreach (loopback[k]) loopback[k] = '0;
    $readmemh({folder, "/coefs.hex"}, coefs);
    $readmemh({folder, "/blocks.hex"}, blocks);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/lb.hex"}, loopback);
    $readmemh({folder, "/measured.hex"}, measured);
    if (set_count > 0 && coefs[3 * set_count - 1] == SENTINEL) abort("coefs.hex is short");
    if (loopback_length > 0 && measured[2] == SENTINEL) abort("measured.hex is short");
    $display("vectors from %s: %0d records, %0d updates, %0d loopback samples, %0d coefficient sets",
             folder, record_count, update_count, loopback_length, set_count);
  endtask

  // Simulated time after which a run counts as hung
  function automatic real watchdog_ns(input string name);
    if (name == "reset_core" || name == "reset_ring" || name == "reset_both") return 600000.0;
    return 300000.0;
  endfunction

  // ------------------------------------------------------------------
  // Start of every run: both resets from time 0 for the minimum length

  task automatic power_up();
    model_rst_n = 1'b0;
    #(RESET_MINIMUM_NS);
    set_core_reset(1'b1);
    set_ring_reset(1'b1);
    ring_cycles(2);
    model_rst_n = 1'b1;
    for (int k = 0; k < 4; k++) model_expected[k] = 0;
    wait_ring_ready();
    ring_cycles(1);
  endtask

  // ------------------------------------------------------------------
  // Reset of the ring crossing at a chosen ring_clk edge of a frame

  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;
  localparam logic [31:0] FILLER = 32'h5EC7_1E55;

  int first_cycle_accesses = 0;

  task automatic wait_ring_edge(input int target);
    if (ring_edge > target) fail($sformatf("bench timing: ring_clk edge %0d has passed", target));
    while (ring_edge < target) ring_cycles(1);
  endtask

  function automatic string reset_name(input int kind);
    if (kind == RESET_CORE) return "core reset";
    if (kind == RESET_RING) return "ring reset";
    return "both resets";
  endfunction

  function automatic string access_name(input logic write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic int larger(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // Place the core reset against a frame for the block: 0 when the node sees the reset (ring_clk edges 4
  // after the fall to 3 after the rise) at an edge from the request edge to the edge that fixes the result
  // (read 6 to 10, write 9 to 14 of the frame), so the status is 0x01; -1 when the reset ended before, 1 after.
  function automatic int core_reset_overlap(input int edge_dut, input logic write);
    int first_seen;
    int last_seen;
    int first_used;
    int last_used;
    first_seen = core_fall_ring_edge + 3;
    last_seen = core_rise_ring_edge + 2;
    first_used = edge_dut + (write ? 9 : 6);
    last_used = edge_dut + (write ? 14 : 10);
    if (last_seen < first_used) return -1;
    if (first_seen > last_used) return 1;
    return 0;
  endfunction

  // One frame for the block with a reset falling at edge_dut + offset plus phase, then a read of SCRATCH at
  // the first edge that the documents allow after the reset and a write of a new value at the minimum spacing.
  task automatic crossing_case(input int kind, input logic write, input int offset, input real phase);
    logic [31:0] before_value;
    logic [31:0] value;
    logic [31:0] after_value;
    logic [95:0] bytes [3];
    int lengths [3];
    int runs;
    int edge_dut;
    int edge_p1;
    int edge_p2;
    int fall_edge;
    int target;
    int relation;
    int predicted_length;
    int rise_order;
    real rise_delay;
    logic [31:0] p1_expected;
    logic [31:0] p1_value;
    logic [7:0] swept_status;
    string label;

    before_value = scratch;
    value = next_random() | 32'h1;
    after_value = next_random() | 32'h100;
    rise_order = random_range(0, 2);
    rise_delay = RING_PERIOD_NS * (0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0);
    label = $sformatf("%s %s, reset at frame edge %0d + %0.2f ns", reset_name(kind), access_name(write), offset, phase);

    ring_acquire();
    ring_cycles(1);
    edge_dut = ring_edge + 1 + 8 * DUT_HOP;
    fall_edge = edge_dut + offset;
    case (kind)
      RESET_CORE: target = larger(edge_dut + 9, fall_edge + 5);
      RESET_RING: target = larger(edge_dut + 9, fall_edge + 10);
      default: target = larger(edge_dut + 9, fall_edge + 11);
    endcase

    fork
      begin
        int edge_check;
        ring_send_now(frame(8'(DUT_HOP), write ? OPCODE_WRITE : OPCODE_READ, ADDRESS_SCRATCH, write ? value : FILLER), 8, edge_check);
        wait_ring_edge(target - 1 - 8 * DUT_HOP);
        ring_send_now(frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_SCRATCH, FILLER), 8, edge_p1);
        ring_cycles(1);
        ring_send_now(frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_SCRATCH, after_value), 8, edge_p2);
      end
      begin
        wait_ring_edge(fall_edge);
        #(phase);
        away_from_edges();
        if (kind != RESET_RING) set_core_reset(1'b0);
        if (kind != RESET_CORE) set_ring_reset(1'b0);
        #(RESET_MINIMUM_NS);
        if (kind == RESET_CORE) set_core_reset(1'b1);
        else if (kind == RESET_RING) set_ring_reset(1'b1);
        else begin
          if (rise_order == 0) begin
            set_core_reset(1'b1);
            set_ring_reset(1'b1);
          end else if (rise_order == 1) begin
            set_ring_reset(1'b1);
            #(rise_delay);
            set_core_reset(1'b1);
          end else begin
            set_core_reset(1'b1);
            #(rise_delay);
            set_ring_reset(1'b1);
          end
        end
        if (kind != RESET_RING) note_core_reset();
      end
    join

    // Collect the answers: the swept frame (possibly cut short or lost), then the read and the write.
    runs = 0;
    for (int k = 0; k < 3; k++) begin
      lengths[k] = -1;
      bytes[k] = '0;
    end
    for (int k = 0; k < 3; k++) begin
      ring_receive(bytes[k], lengths[k], RING_TIMEOUT);
      if (lengths[k] < 0) break;
      runs++;
      if (lengths[k] == 8 && bytes[k][15:8] == OPCODE_WRITE && bytes[k][55:24] == after_value) break;
    end
    ring_release();

    if (runs < 2) begin
      fail($sformatf("%s: %0d run(s) came back, expected the two frames after the reset", label, runs));
      return;
    end

    // Check the first access after the reset and the write after it.
    for (int k = runs - 2; k < runs; k++)
      if (lengths[k] != 8 || bytes[k][63:56] != STATUS_OK || bytes[k][7:0] != 8'(DUT_HOP - NODES))
        fail($sformatf("%s: frame %0d after the reset came back as %0d bytes, status %0d", label, k - runs + 3, lengths[k], bytes[k][63:56]));
    p1_value = bytes[runs - 2][55:24];
    if (kind != RESET_RING && edge_p1 < core_rise_ring_edge)
      fail($sformatf("bench timing: %s: the next frame reached the block before the core reset ended", label));
    if (kind != RESET_CORE && edge_p1 < ring_rise_edge + 5)
      fail($sformatf("bench timing: %s: the next frame reached the block before edge 6 after the ring reset", label));
    if (kind == RESET_CORE && edge_p1 == core_rise_ring_edge) first_cycle_accesses++;
    if (kind == RESET_RING && edge_p1 == ring_rise_edge + 5) first_cycle_accesses++;
    if (kind == RESET_BOTH && edge_p1 == larger(ring_rise_edge + 5, core_rise_ring_edge)) first_cycle_accesses++;

    // Check the swept frame.
    if (kind == RESET_CORE) begin
      relation = core_reset_overlap(edge_dut, write);
      if (runs != 3) begin
        fail($sformatf("%s: the swept frame did not come back (%0d runs)", label, runs));
      end else begin
        swept_status = bytes[0][63:56];
        if (lengths[0] != 8) fail($sformatf("%s: the frame came back as %0d bytes", label, lengths[0]));
        if (swept_status != (relation == 0 ? STATUS_RESET : STATUS_OK))
          fail($sformatf("%s: status %0d, expected %0d (node sees the core reset at ring_clk edges %0d to %0d of the frame)", label,
                         swept_status, relation == 0 ? 1 : 0, core_fall_ring_edge + 3 - edge_dut, core_rise_ring_edge + 2 - edge_dut));
        if (!write) begin
          if (relation == 0 && bytes[0][55:24] != FILLER)
            fail($sformatf("%s: aborted read changed the data bytes to 0x%08h", label, bytes[0][55:24]));
          if (relation == -1 && bytes[0][55:24] != 32'h0)
            fail($sformatf("%s: read after the reset gives 0x%08h, expected the reset value 0", label, bytes[0][55:24]));
          if (relation == 1 && bytes[0][55:24] != before_value)
            fail($sformatf("%s: read before the reset gives 0x%08h, expected 0x%08h", label, bytes[0][55:24], before_value));
        end
      end
      p1_expected = (write && relation == -1) ? value : 32'h0;
      if (p1_value != p1_expected)
        fail($sformatf("%s: SCRATCH reads 0x%08h after the reset, expected 0x%08h", label, p1_value, p1_expected));
    end else begin
      // The ring reset takes effect at edge 4 after the fall, so bytes leaving after edge 3 are the last ones.
      predicted_length = ring_fall_edge + 2 - (edge_dut + 7) + 1;
      if (predicted_length < 0) predicted_length = 0;
      if (predicted_length > 8) predicted_length = 8;
      if (runs != (predicted_length > 0 ? 3 : 2))
        fail($sformatf("%s: %0d runs came back, expected %0d", label, runs, predicted_length > 0 ? 3 : 2));
      else if (predicted_length > 0 && lengths[0] != predicted_length)
        fail($sformatf("%s: the cut frame came back as %0d bytes, expected %0d", label, lengths[0], predicted_length));
      else if (predicted_length > 0 && bytes[0][7:0] != 8'(DUT_HOP - NODES))
        fail($sformatf("%s: the cut frame came back with hop %0d", label, bytes[0][7:0]));
      else if (predicted_length == 8 && bytes[0][63:56] != STATUS_OK)
        fail($sformatf("%s: the complete frame has status %0d", label, bytes[0][63:56]));
      else if (predicted_length == 8 && !write && bytes[0][55:24] != before_value)
        fail($sformatf("%s: the complete read gives 0x%08h, expected 0x%08h", label, bytes[0][55:24], before_value));
      if (kind == RESET_BOTH) begin
        if (p1_value != 32'h0) fail($sformatf("%s: SCRATCH reads 0x%08h after the core reset, expected 0", label, p1_value));
      end else if (!write || predicted_length == 8) begin
        p1_expected = write ? value : before_value;
        if (p1_value != p1_expected) fail($sformatf("%s: SCRATCH reads 0x%08h, expected 0x%08h", label, p1_value, p1_expected));
      end else if (p1_value != before_value && p1_value != value) begin
        fail($sformatf("%s: SCRATCH reads 0x%08h, expected the old 0x%08h or the cut write's 0x%08h", label, p1_value, before_value, value));
      end
    end
    scratch = after_value;
  endtask

  // Sweep the reset over every ring_clk edge of a read and a write, at several positions within each edge.
  task automatic crossing_sweep(input int kind, input int phases);
    int count = 0;
    int failures;
    real phase;
    register_write(ADDRESS_SCRATCH, 32'h0BAD_F00D);
    scratch = 32'h0BAD_F00D;
    failures = errors;
    for (int op = 0; op < 2; op++) begin
      for (int offset = -3; offset <= 15; offset++) begin
        for (int step = 0; step < phases; step++) begin
          phase = 0.1 + (RING_PERIOD_NS - 0.5) * (real'(step) + real'(random_range(0, 999)) / 1000.0) / real'(phases);
          crossing_case(kind, op == 1, offset, phase);
          count++;
        end
      end
      $display("crossing sweep: %s of SCRATCH at %0d reset positions done, %0d error(s) so far", access_name(op == 1),
               count, errors - failures);
    end
    $display("crossing sweep: %0d cases, %0d with the next access at the first allowed ring_clk edge", count, first_cycle_accesses);
  endtask

  // ------------------------------------------------------------------
  // Mid-traffic core reset before a record: an update in flight or just finished, an open block,
  // a frame in flight and a beat waiting through the reset

  int traffic_resets = 0;

  task automatic traffic_reset(input int kind, input int record);
    int beats;
    logic [7:0] tag;
    logic [7:0] previous_tag;
    logic [7:0] next_tag;
    previous_tag = record > 0 ? blocks[5 * (record - 1)][7:0] : 8'h00;
    next_tag = blocks[5 * record][7:0];
    snapshot_idle();
    if (traffic_resets % 2 == 1) wait_updates_done();
    do tag = 8'(next_random()); while (tag == previous_tag || tag == next_tag);
    beats = random_range(1, 3);
    for (int beat = 0; beat < beats; beat++) offer_beat(random_beat(), tag, 1'b0, 0);
    snapshot_idle();
    $display("record %0d: %s with %0d update(s) in flight and an open block of %0d beat(s)", record, reset_name(kind),
             updates_pending, beats);
    fork
      begin
        wait (core_quiet);
        core_cycles(1);
        offer_beat(random_beat(), tag ^ 8'h5A, 1'b0, 0);
        snapshot_idle();
      end
      // The first traffic reset falls inside the update in flight, the second after it.
      crossing_case(kind, random_range(0, 1) == 1, traffic_resets % 2 == 0 ? random_range(-3, 12) : random_range(4, 12),
                    RING_PERIOD_NS * real'(random_range(50, 950)) / 1000.0);
    join
    block_open = 1'b1;
    traffic_resets++;
    configure();
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic play_records(input int style, input logic with_resets, input int kind);
    for (int record = 0; record < record_count; record++) begin
      if (blocks[5 * record][20]) begin
        if (!with_resets) abort($sformatf("record %0d asks for a core reset in run %s", record, test));
        traffic_reset(kind, record);
      end
      send_record(record, style, 1'b0);
    end
    snapshot_idle();
  endtask

  task automatic run_workload();
    int interval;
    int interval_minimum;
    configure();
    calibrate();
    steady_start_ns = $realtime;
    play_records(GAP_NONE, 1'b0, 0);
    wait_updates_done();
    steady_end_ns = $realtime;
    interval = 0;
    interval_minimum = NEVER;
    for (int k = 2; k < launch_count; k++) begin
      interval = larger(interval, launches[k] - launches[k - 1]);
      if (launches[k] - launches[k - 1] < interval_minimum) interval_minimum = launches[k] - launches[k - 1];
    end
    if (launch_count < 3) fail("too few updates to measure the interval");
    $display("update interval: %0d to %0d cycles over %0d updates", interval_minimum, interval, launch_count);
    $display("FIGURE update_interval_cycles %0d", interval);
    if (interval > INTERVAL_MAXIMUM) fail($sformatf("update interval %0d cycles, the interface allows %0d", interval, INTERVAL_MAXIMUM));
    if (interval != INTERVAL || interval_minimum != INTERVAL)
      fail($sformatf("update interval %0d to %0d cycles, the algorithm gives %0d", interval_minimum, interval, INTERVAL));
    check_measured();
    check_counters();
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
  endtask

  task automatic run_idle();
    int received;
    configure();
    wait_snap_ready();
    received = received_count;
    steady_start_ns = $realtime;
    for (int k = 0; k < 10; k++) begin
      core_cycles(1000);
      $display("idle: %0d cycles without traffic", 1000 * (k + 1));
    end
    steady_end_ns = $realtime;
    if (received_count != received) fail("a ring run came back with no frame sent");
    check_counters();
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
  endtask

  task automatic run_quarter();
    int start;
    configure();
    select_source(int'(blocks[5 * 0][15:8]));
    wait_snap_ready();
    steady_start_ns = $realtime;
    for (int record = 0; record < record_count; record++) begin
      start = core_edge;
      send_record(record, GAP_NONE, 1'b0);
      snapshot_idle();
      while (core_edge < start + 4 * INTERVAL) core_cycles(1);
    end
    wait_updates_done();
    steady_end_ns = $realtime;
    check_counters();
    $display("FIGURE steady_start_ns %0.1f", steady_start_ns);
    $display("FIGURE steady_end_ns %0.1f", steady_end_ns);
  endtask

  task automatic run_repeat();
    configure();
    play_records(GAP_NONE, 1'b0, 0);
    wait_updates_done();
    check_counters();
  endtask

  task automatic run_tags();
    logic [31:0] data;
    configure();
    for (int record = 0; record < record_count; record++) begin
      send_record(record, GAP_NONE, 1'b0);
      if (record > 0 && blocks[5 * (record - 1)][19:16] < 4) begin
        snapshot_idle();
        register_check(ADDRESS_DROPPED, 32'(dropped_expected), "DROPPED");
        $display("record %0d closed a partial block: DROPPED %0d", record, dropped_expected);
      end
    end
    snapshot_idle();
    wait_updates_done();
    check_counters();
  endtask

  task automatic run_stalls();
    int count;
    configure();
    select_source(int'(blocks[5 * 0][15:8]));
    wait_snap_ready();
    core_cycles(random_range(300, 800));
    fork
      play_records(GAP_RANDOM, 1'b0, 0);
      begin
        if (loopback_length == 0) begin
          fail($sformatf("run %s needs a loopback sequence (NL = 0 in params.hex)", test));
        end else begin
          write_control(control | 32'h1);
          core_cycles(random_range(500, 2500));
          for (int window = 1; window <= 2; window++) begin
            lb_burst = loopback_length;
            lb_wait = 0;
            lb_mode = 2;
            $display("loopback: window %0d starts from idle, %0d samples at random spacing", window, loopback_length);
            while (lb_mode != 0) core_cycles(1);
            core_cycles(600);
            read_cal_count(count);
            if (count != window) fail($sformatf("CAL_COUNT is %0d after %0d windows of samples", count, window));
            check_measured();
            core_cycles(random_range(200, 1500));
          end
        end
      end
    join
    wait_updates_done();
    check_counters();
  endtask

  task automatic run_coef();
    configure();
    for (int record = 0; record < record_count; record++) send_record(record, GAP_NONE, record % 2 == 0);
    snapshot_idle();
    wait_updates_done();
    check_counters();
  endtask

  // Core reset while the estimator calibrates. The estimator restarts with CAL_ENABLE clear, so samples
  // that keep coming change nothing until calibration is enabled again.
  task automatic loopback_reset(input int round);
    if (loopback_length == 0) begin
      fail($sformatf("run %s needs a loopback sequence (NL = 0 in params.hex)", test));
      return;
    end
    register_write(ADDRESS_STATUS, 32'h0000_FF01);
    calibrate();
    core_cycles(random_range(0, 8 * loopback_length + 200));
    $display("loopback: core reset %0d during calibration", round);
    set_core_reset(1'b0);
    #(RESET_MINIMUM_NS);
    set_core_reset(1'b1);
    note_core_reset();
    wait_snap_ready();
    register_check(ADDRESS_CONTROL, 32'h0, "CONTROL after a core reset during calibration");
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after a core reset during calibration");
    for (int k = 0; k < 3; k++)
      register_check(ADDRESS_MEAS1 + 8'(4 * k), 32'h4000, $sformatf("MEAS%0d after a core reset during calibration", k + 1));
    core_cycles(3 * 8 * loopback_length);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after three windows of samples with CAL_ENABLE clear");
    configure();
    calibrate();
    write_control(32'h0);
    loopback_stop();
  endtask

  // With scan_mode set, each reset port acts directly, so the ring node sees the core reset at once.
  task automatic scan_mode_reset();
    logic [31:0] data;
    logic [7:0] status;
    set_core_reset(1'b0);
    ring_cycles(6);
    away_from_edges();
    scan_mode = 1'b1;
    register_access(OPCODE_READ, ADDRESS_SCRATCH, FILLER, data, status);
    if (status != STATUS_RESET || data != FILLER)
      fail($sformatf("read in a core reset with scan_mode set: status %0d, data 0x%08h", status, data));
    register_access(OPCODE_WRITE, ADDRESS_SCRATCH, 32'h600D_CAFE, data, status);
    if (status != STATUS_RESET) fail($sformatf("write in a core reset with scan_mode set: status %0d", status));
    away_from_edges();
    scan_mode = 1'b0;
    ring_cycles(2);
    set_core_reset(1'b1);
    note_core_reset();
    wait_snap_ready();
    register_check(ADDRESS_SCRATCH, 32'h0, "SCRATCH after a write in a core reset");
    $display("scan_mode: ring accesses during a core reset checked");
  endtask

  task automatic run_reset_core();
    configure();
    play_records(GAP_NONE, 1'b1, RESET_CORE);
    wait_updates_done();
    check_counters();
    crossing_sweep(RESET_CORE, 8);
    for (int round = 1; round <= 4; round++) loopback_reset(round);
    scan_mode_reset();
    configure();
    check_counters();
  endtask

  task automatic run_reset_both();
    configure();
    play_records(GAP_NONE, 1'b1, RESET_BOTH);
    wait_updates_done();
    check_counters();
    crossing_sweep(RESET_BOTH, 4);
    configure();
    check_counters();
  endtask

  task automatic run_reset_ring();
    logic done = 1'b0;
    int cases = 0;
    configure();
    select_source(int'(blocks[5 * 0][15:8]));
    register_write(ADDRESS_SCRATCH, 32'h1234_5678);
    scratch = 32'h1234_5678;
    fork
      begin
        play_records(GAP_NONE, 1'b0, 0);
        wait_updates_done();
        done = 1'b1;
      end
      while (!done) begin
        crossing_case(RESET_RING, random_range(0, 1) == 1, random_range(-3, 15), RING_PERIOD_NS * real'(random_range(50, 950)) / 1000.0);
        cases++;
        ring_cycles(random_range(0, 30));
      end
    join
    $display("%0d ring resets during traffic", cases);
    register_check(ADDRESS_SQRT_LAMBDA, params[0], "SQRT_LAMBDA after ring resets");
    register_check(ADDRESS_CAL_WINDOW, params[1], "CAL_WINDOW after ring resets");
    check_counters();
    crossing_sweep(RESET_RING, 8);
    check_counters();
  endtask

  task automatic run_fullscale();
    int count = 0;
    int polls = 0;
    configure();
    if (loopback_length == 0) begin
      fail($sformatf("run %s needs a loopback sequence (NL = 0 in params.hex)", test));
    end else begin
      // Calibrate with no snapshot traffic since the reset
      loopback_start();
      write_control(32'h1);
      while (count == 0 && polls < 100) begin
        ring_cycles(16);
        read_cal_count(count);
        polls++;
      end
      if (count == 0) fail("calibration without snapshot traffic never completes");
      check_measured();
      write_control(32'h0);
      loopback_stop();
      $display("calibration without snapshot traffic done: CAL_COUNT %0d", count);
    end
    play_records(GAP_NONE, 1'b0, 0);
    wait_updates_done();
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Ring run

  function automatic logic [31:0] node_register(input int node, input int index);
    logic [7:0] number;
    number = node == 0 ? 8'h10 : node == 1 ? 8'h11 : node == 3 ? 8'h20 : 8'h21;
    return index == 0 ? {8'h4E, 8'h4F, 8'h44, number} : {number, 8'(index), 16'hC0DE};
  endfunction

  task automatic expect_status(input logic [7:0] opcode, input logic [7:0] address, input logic [31:0] data,
                               input logic [7:0] status_expected, input string what);
    logic [31:0] data_back;
    logic [7:0] status;
    register_access(opcode, address, data, data_back, status);
    if (status != status_expected) fail($sformatf("%s: status %0d, expected %0d", what, status, status_expected));
    if (status_expected != STATUS_OK && data_back != data) fail($sformatf("%s: data bytes changed to 0x%08h", what, data_back));
  endtask

  // Send several runs at the minimum spacing, then take their answers in order.
  task automatic ring_batch(input int count, input logic [95:0] runs [8], input int lengths [8],
                            output logic [95:0] answers [8], output int answer_lengths [8]);
    int edge_dut;
    ring_acquire();
    for (int k = 0; k < count; k++) begin
      ring_cycles(1);
      ring_send_now(runs[k], lengths[k], edge_dut);
    end
    for (int k = 0; k < count; k++) ring_receive(answers[k], answer_lengths[k], RING_TIMEOUT);
    ring_release();
  endtask

  // Slow core_clk so that the block answers too late for the frame. A read then leaves with status busy
  // and its data bytes as sent, and a frame that finds the crossing still in use is busy as well.
  task automatic busy_check();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] status;
    logic [95:0] runs [8];
    int lengths [8];
    logic [95:0] answers [8];
    int answer_lengths [8];
    real nominal;

    nominal = core_period_ns;
    value = next_random();
    core_period_ns = SLOW_CORE_PERIOD_NS;
    core_cycles(4);
    $display("ring: core_clk slowed to %0.3f ns", core_period_ns);

    // one read and one write, each with the crossing free
    register_access(OPCODE_READ, ADDRESS_SCRATCH, FILLER, data, status);
    if (status != STATUS_BUSY || data != FILLER)
      fail($sformatf("read at a slow core_clk: status %0d, data 0x%08h, expected busy and 0x%08h", status, data, FILLER));
    ring_cycles(40);
    register_access(OPCODE_WRITE, ADDRESS_SCRATCH, value, data, status);
    if (status != STATUS_BUSY || data != value)
      fail($sformatf("write at a slow core_clk: status %0d, data 0x%08h, expected busy and 0x%08h", status, data, value));
    ring_cycles(40);

    // a write and a read at the minimum spacing, the read finding the crossing in use
    runs[0] = frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_SCRATCH, ~value);
    runs[1] = frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_SCRATCH, FILLER);
    lengths[0] = 8;
    lengths[1] = 8;
    ring_batch(2, runs, lengths, answers, answer_lengths);
    for (int k = 0; k < 2; k++)
      if (answer_lengths[k] != 8 || answers[k][63:56] != STATUS_BUSY)
        fail($sformatf("frame %0d of a pair at a slow core_clk came back as %0d bytes, status %0d", k, answer_lengths[k], answers[k][63:56]));
    if (answers[1][55:24] != FILLER) fail($sformatf("busy read of a pair gives data 0x%08h", answers[1][55:24]));
    ring_cycles(40);

    // back at speed, a write answered busy has taken effect or not
    core_period_ns = nominal;
    core_cycles(8);
    register_read(ADDRESS_SCRATCH, data);
    if (data != scratch && data != value && data != ~value)
      fail($sformatf("SCRATCH reads 0x%08h after busy writes of 0x%08h and 0x%08h", data, value, ~value));
    scratch = data;
    register_check(ADDRESS_ID, ID_VALUE, "ID after busy answers");
    $display("ring: busy at a slow core_clk checked");
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] value;
    logic [7:0] status;
    logic [95:0] runs [8];
    int lengths [8];
    logic [95:0] answers [8];
    int answer_lengths [8];
    logic [7:0] bad_addresses [8];
    logic [7:0] bad_opcodes [5];
    int count;
    int polls;

    // reset values
    register_check(ADDRESS_ID, ID_VALUE, "ID");
    register_check(ADDRESS_CONTROL, 32'h0, "CONTROL after reset");
    register_check(ADDRESS_SQRT_LAMBDA, 32'h7D6A, "SQRT_LAMBDA after reset");
    register_check(ADDRESS_CAL_WINDOW, 32'h6, "CAL_WINDOW after reset");
    for (int k = 0; k < 3; k++) register_check(ADDRESS_COEF1 + 8'(4 * k), 32'h4000, $sformatf("COEF%0d after reset", k + 1));
    for (int k = 0; k < 3; k++) register_check(ADDRESS_MEAS1 + 8'(4 * k), 32'h4000, $sformatf("MEAS%0d after reset", k + 1));
    register_check(ADDRESS_UPDATES, 32'h0, "UPDATES after reset");
    register_check(ADDRESS_DROPPED, 32'h0, "DROPPED after reset");
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    register_check(ADDRESS_SCRATCH, 32'h0, "SCRATCH after reset");
    $display("ring: reset values checked");

    // read-write registers and their unused bits
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    register_check(ADDRESS_CONTROL, 32'h0, "CONTROL after writing its unused bits");
    register_write(ADDRESS_SQRT_LAMBDA, 32'hFFFF_FFFF);
    register_check(ADDRESS_SQRT_LAMBDA, 32'h0000_FFFF, "SQRT_LAMBDA after writing ones");
    register_write(ADDRESS_CAL_WINDOW, 32'h2);
    register_check(ADDRESS_CAL_WINDOW, 32'h4, "CAL_WINDOW after writing 2");
    register_write(ADDRESS_CAL_WINDOW, 32'h9);
    register_check(ADDRESS_CAL_WINDOW, 32'h7, "CAL_WINDOW after writing 9");
    register_write(ADDRESS_CAL_WINDOW, 32'hFFFF_FFF5);
    register_check(ADDRESS_CAL_WINDOW, 32'h5, "CAL_WINDOW after writing 0xFFFFFFF5");
    for (int k = 0; k < 3; k++) begin
      value = next_random();
      register_write(ADDRESS_COEF1 + 8'(4 * k), value);
      register_check(ADDRESS_COEF1 + 8'(4 * k), value, $sformatf("COEF%0d", k + 1));
    end
    value = next_random();
    register_write(ADDRESS_SCRATCH, value);
    scratch = value;
    register_check(ADDRESS_SCRATCH, value, "SCRATCH");
    $display("ring: read-write registers checked");

    // read-only registers, bad addresses and bad opcodes
    expect_status(OPCODE_WRITE, ADDRESS_ID, 32'h0, STATUS_ADDRESS, "write to ID");
    for (int k = 0; k < 3; k++) expect_status(OPCODE_WRITE, ADDRESS_MEAS1 + 8'(4 * k), 32'h1234, STATUS_ADDRESS, "write to MEAS");
    expect_status(OPCODE_WRITE, ADDRESS_UPDATES, 32'h7, STATUS_ADDRESS, "write to UPDATES");
    expect_status(OPCODE_WRITE, ADDRESS_DROPPED, 32'h7, STATUS_ADDRESS, "write to DROPPED");
    register_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    register_check(ADDRESS_MEAS1, 32'h4000, "MEAS1 after a write");
    register_check(ADDRESS_UPDATES, 32'h0, "UPDATES after a write");
    register_check(ADDRESS_DROPPED, 32'h0, "DROPPED after a write");
    bad_addresses = '{8'h38, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h35, 8'h0A, 8'h13};
    foreach (bad_addresses[k]) begin
      expect_status(OPCODE_READ, bad_addresses[k], FILLER, STATUS_ADDRESS, $sformatf("read of address 0x%02h", bad_addresses[k]));
      expect_status(OPCODE_WRITE, bad_addresses[k], 32'hFFFF_FFFF, STATUS_ADDRESS, $sformatf("write to address 0x%02h", bad_addresses[k]));
    end
    bad_opcodes = '{8'h00, 8'h03, 8'h04, 8'h81, 8'hFF};
    foreach (bad_opcodes[k]) expect_status(bad_opcodes[k], ADDRESS_SCRATCH, 32'h0, STATUS_OPCODE, $sformatf("opcode 0x%02h", bad_opcodes[k]));
    register_check(ADDRESS_SCRATCH, scratch, "SCRATCH after bad addresses and opcodes");
    register_check(ADDRESS_SQRT_LAMBDA, 32'h0000_FFFF, "SQRT_LAMBDA after bad addresses and opcodes");
    $display("ring: read-only registers, bad addresses and bad opcodes checked");

    // STATUS: calibration count and overrun, each cleared only by its own bits
    if (loopback_length == 0) begin
      for (int k = 0; k < 64; k++) loopback[k] = {5{32'h1000_2000 + 32'(k)}};
      loopback_length = 64;
    end
    register_write(ADDRESS_CAL_WINDOW, 32'h4);
    write_control(32'h1);
    loopback_start();
    count = 0;
    polls = 0;
    while (count < 2 && polls < 100) begin
      ring_cycles(16);
      read_cal_count(count);
      polls++;
    end
    if (count < 2) fail($sformatf("CAL_COUNT reaches only %0d", count));
    write_control(32'h0);
    loopback_stop();
    ring_cycles(20);
    read_cal_count(count);
    register_write(ADDRESS_STATUS, 32'hFFFF_00FE);
    read_cal_count(polls);
    if (polls != count) fail($sformatf("CAL_COUNT changed from %0d to %0d by a write with bits 15 to 8 clear", count, polls));
    register_write(ADDRESS_STATUS, 32'h0000_0100);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after clearing CAL_COUNT");
    write_control(32'h1);
    lb_burst = 2;
    lb_wait = 0;
    lb_mode = 3;
    while (lb_mode != 0) core_cycles(1);
    write_control(32'h0);
    register_check(ADDRESS_STATUS, 32'h1, "STATUS after two samples three cycles apart");
    register_write(ADDRESS_STATUS, 32'h0000_FF00);
    register_check(ADDRESS_STATUS, 32'h1, "STATUS after clearing CAL_COUNT only");
    register_write(ADDRESS_STATUS, 32'h0000_0001);
    register_check(ADDRESS_STATUS, 32'h0, "STATUS after clearing OVERRUN");
    $display("ring: STATUS write-1-to-clear checked");

    // other nodes: reads, writes, and frames that pass every node
    for (int node = 0; node < NODES; node++) begin
      if (node == DUT_HOP) continue;
      node_access(node, OPCODE_READ, 8'h00, FILLER, data, status);
      if (status != STATUS_OK || data != node_register(node, 0))
        fail($sformatf("read of node %0d ID: status %0d, data 0x%08h, expected 0x%08h", node, status, data, node_register(node, 0)));
      node_access(node, OPCODE_READ, 8'h0C, FILLER, data, status);
      if (status != STATUS_OK || data != node_register(node, 3))
        fail($sformatf("read of node %0d register 3: status %0d, data 0x%08h", node, status, data));
      value = next_random();
      node_access(node, OPCODE_WRITE, 8'h08, value, data, status);
      if (status != STATUS_OK) fail($sformatf("write to node %0d: status %0d", node, status));
      node_access(node, OPCODE_READ, 8'h08, FILLER, data, status);
      if (status != STATUS_OK || data != value) fail($sformatf("node %0d register 2 reads 0x%08h, expected 0x%08h", node, data, value));
    end
    for (int hop = NODES; hop < NODES + 3; hop++) begin
      node_access(hop == NODES + 2 ? 200 : hop, OPCODE_WRITE, ADDRESS_SCRATCH, 32'hFFFF_0000, data, status);
      if (status != 8'h00 || data != 32'hFFFF_0000) fail($sformatf("frame with hop %0d was executed", hop));
    end
    register_check(ADDRESS_SCRATCH, scratch, "SCRATCH after frames for other nodes");
    check_counters_nodes();
    $display("ring: frames for other nodes checked");

    // runs shorter and longer than a frame are never executed
    for (int k = 0; k < 4; k++) begin
      runs[k] = frame(k < 2 ? 8'(DUT_HOP) : 8'(DUT_HOP + 1), OPCODE_WRITE, k < 2 ? ADDRESS_SCRATCH : 8'h08, 32'hDEAD_0000 + 32'(k));
      runs[k][71:64] = 8'h77;
      lengths[k] = k % 2 == 0 ? 7 : 9;
    end
    ring_batch(4, runs, lengths, answers, answer_lengths);
    for (int k = 0; k < 4; k++) begin
      if (answer_lengths[k] != lengths[k]) fail($sformatf("run of %0d bytes came back as %0d", lengths[k], answer_lengths[k]));
      else if (answers[k][7:0] != runs[k][7:0] - 8'(NODES))
        fail($sformatf("run of %0d bytes came back with hop %0d", lengths[k], answers[k][7:0]));
      else
        for (int position = 1; position < lengths[k]; position++)
          if (answers[k][8 * position +: 8] != runs[k][8 * position +: 8])
            fail($sformatf("run of %0d bytes came back with byte %0d changed", lengths[k], position));
    end
    register_check(ADDRESS_SCRATCH, scratch, "SCRATCH after short and long runs");
    check_counters_nodes();
    $display("ring: short and long runs checked");

    // frames at the minimum spacing, to the block and to the other nodes
    value = next_random();
    runs[0] = frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_SCRATCH, value);
    runs[1] = frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_SCRATCH, FILLER);
    runs[2] = frame(8'(DUT_HOP + 1), OPCODE_READ, 8'h08, FILLER);
    runs[3] = frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_ID, FILLER);
    runs[4] = frame(8'(DUT_HOP - 1), OPCODE_READ, 8'h00, FILLER);
    runs[5] = frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_SCRATCH, ~value);
    runs[6] = frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_SCRATCH, FILLER);
    runs[7] = frame(8'(DUT_HOP + 2), OPCODE_READ, 8'h00, FILLER);
    for (int k = 0; k < 8; k++) lengths[k] = 8;
    ring_batch(8, runs, lengths, answers, answer_lengths);
    model_expected[1] += 1;
    model_expected[2] += 1;
    model_expected[3] += 1;
    for (int k = 0; k < 8; k++)
      if (answer_lengths[k] != 8 || answers[k][63:56] != STATUS_OK)
        fail($sformatf("frame %0d of a batch came back as %0d bytes, status %0d", k, answer_lengths[k], answers[k][63:56]));
    if (answers[1][55:24] != value) fail($sformatf("read right after a write gives 0x%08h, expected 0x%08h", answers[1][55:24], value));
    if (answers[3][55:24] != ID_VALUE) fail("ID read in a batch is wrong");
    if (answers[4][55:24] != node_register(1, 0)) fail($sformatf("node 1 ID read through the block gives 0x%08h", answers[4][55:24]));
    if (answers[6][55:24] != ~value) fail($sformatf("second read in a batch gives 0x%08h, expected 0x%08h", answers[6][55:24], ~value));
    if (answers[7][55:24] != node_register(4, 0)) fail($sformatf("node 4 ID read gives 0x%08h", answers[7][55:24]));
    scratch = ~value;
    check_counters_nodes();
    $display("ring: frames at the minimum spacing checked");

    busy_check();

    // blocks with the configuration written through the ring
    configure();
    play_records(GAP_NONE, 1'b0, 0);
    wait_updates_done();
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", cases));
    $display("run %s, seed %0d, core_clk %0.5f ns, ring_clk %0.3f ns", test, seed, core_period_ns, RING_PERIOD_NS);
    load_vectors();
    fork
      begin
        #(watchdog_ns(test));
        abort($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns(test)));
      end
    join_none
    power_up();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "quarter": run_quarter();
      "repeat": run_repeat();
      "tags": run_tags();
      "stalls": run_stalls();
      "coef": run_coef();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "fullscale": run_fullscale();
      default: abort($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end
endmodule
