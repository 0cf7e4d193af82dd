// Context clear cases
module huambo_tb_ctx_clear (
  input logic         core_clk,
  input logic         ring_clk,
  input logic         snap_ready,
  input logic         eig_valid,
  input logic [127:0] eig_data
);
  timeunit 1ns;
  timeprecision 1ps;

  // Register map and ring
  localparam logic [7:0] ADDRESS_CTX_CLEAR = 8'h44;
  localparam logic [7:0] ADDRESS_SQRT_LAMBDA = 8'h08;
  localparam logic [7:0] ADDRESS_COEF1 = 8'h10;
  localparam logic [7:0] ADDRESS_UPDATES = 8'h28;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h2C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h30;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h34;
  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_RESET = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [31:0] FILLER = 32'h5EC7_1E55;
  localparam logic [7:0] UNTOUCHED = 8'hA5;
  localparam int DUT_HOP = 2;
  localparam int NODES = 5;
  localparam int RING_TIMEOUT = 200;
  localparam real RING_PERIOD_NS = 8.138;
  localparam real RESET_MINIMUM_NS = 4 * RING_PERIOD_NS;
  localparam int BEAT_TIMEOUT = 5000;

  // Timing from the documents: context read and write after the edge that takes the fourth beat,
  // the update interval, and the clear edge counted from the first core_clk edge after ring_clk
  // edge 9 of the frame (register file at its fourth edge, clear two edges later)
  localparam int READ_STEP = 7;
  localparam int WRITE_STEP = 285;
  localparam int INTERVAL = 286;
  localparam int CLEAR_DELAY = 5;
  localparam int LAUNCH_TO_EDGE_9 = 1 + 8 * DUT_HOP + 9;

  // A core_clk edge this close to ring_clk edge 9 may or may not see the request
  localparam longint EDGE_GUARD_PS = 20;

  // Roles of the records, as the vector generator writes them
  localparam int PRIME = 1;
  localparam int TARGET = 2;
  localparam int FOLLOW = 3;
  localparam int TRAFFIC = 4;
  localparam int PARTIAL = 5;

  // History of an update that meets a clear: 0 read the old context, 1 read the cleared one
  localparam int OLD_CONTEXT = 0;
  localparam int CLEARED = 1;
  localparam int UNKNOWN = -1;

  localparam int RESET_CORE = 1;
  localparam int RESET_RING = 2;
  localparam int RESET_BOTH = 3;

  localparam int MAX_RECORDS = 256;
  localparam int LINES = 9;
  localparam int MAX_POINTS = 64;
  localparam int KEEP = 16;

  logic [31:0]  params [0:4];
  logic [127:0] records [0:LINES*MAX_RECORDS-1];
  int           record_count = 0;
  int           cursor = 0;

  // Edge times in ps, and the fourth beats of the recent updates
  longint core_last_ps = 0;
  longint core_period_ps = 0;
  longint ring_last_ps = 0;
  longint ring_period_ps = 0;
  int     fourth_edges [KEEP];
  int     fourth_count = 0;
  int     ready_edge = -1;

  // Results of the sweeps
  int     seen [MAX_POINTS];
  int     either_points = 0;
  int     first_allowed = 0;

  // Take $realtime into a variable first: Verilator scales it to whole ns inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge core_clk) begin
    longint now;
    now = now_ps();
    if (core_last_ps > 0) core_period_ps = now - core_last_ps;
    core_last_ps = now;
  end

  always @(posedge ring_clk) begin
    longint now;
    now = now_ps();
    if (ring_last_ps > 0) ring_period_ps = now - ring_last_ps;
    ring_last_ps = now;
  end

  // ------------------------------------------------------------------
  // Small helpers

  // Print the first failures of every case, not only of the run, so that each failing case is named
  int case_errors = 0;
  int reported_errors = 0;

  task automatic fail(input string text);
    huambo_rbf_tb.errors++;
    case_errors++;
    if (case_errors <= 4) $display("ERROR clear: %s", text);
  endtask

  function automatic int errors_so_far();
    return huambo_rbf_tb.errors + huambo_rbf_tb.eig_errors + huambo_rbf_tb.ring_errors;
  endfunction

  // Report a finished case with the errors found since the previous report
  task automatic report(input string text);
    int found;
    found = errors_so_far() - reported_errors;
    if (found > 0) $display("clear: %s, %0d error(s)", text, found);
    else $display("clear: %s", text);
    reported_errors = errors_so_far();
    case_errors = 0;
  endtask

  task automatic wait_edge(input int target);
    if (huambo_rbf_tb.core_edge > target) fail($sformatf("bench timing: core_clk edge %0d has passed", target));
    while (huambo_rbf_tb.core_edge < target) huambo_rbf_tb.core_cycles(1);
  endtask

  // Stand after a core_clk edge with no ring_clk edge within 0.2 ns, so that both edge counts match their times
  task automatic settle_clear_of_ring();
    huambo_rbf_tb.core_cycles(1);
    while (now_ps() - ring_last_ps < 200 || ring_last_ps + ring_period_ps - now_ps() < 200) huambo_rbf_tb.core_cycles(1);
  endtask

  function automatic longint ring_time(input int ring_number);
    return ring_last_ps + longint'(ring_number - huambo_rbf_tb.ring_edge) * ring_period_ps;
  endfunction

  // First core_clk edge after a future time, and whether a core_clk edge lies within the guard of it
  function automatic int core_edge_after(input longint time_ps, output int close);
    longint since;
    longint count;
    longint rest;
    since = time_ps - core_last_ps;
    count = since / core_period_ps;
    rest = since - count * core_period_ps;
    close = 0;
    if (rest < EDGE_GUARD_PS) close = -1;
    if (core_period_ps - rest < EDGE_GUARD_PS) close = 1;
    return huambo_rbf_tb.core_edge + int'(count) + 1;
  endfunction

  // Last ring_clk edge at or before a future time
  function automatic int ring_edge_before(input longint time_ps);
    return huambo_rbf_tb.ring_edge + int'((time_ps - ring_last_ps) / ring_period_ps);
  endfunction

  // First ring_clk edge after a reset port changes at a future time. The bench moves a reset change away
  // from clock edges by up to about 0.2 ns, so a change that close before an edge counts after it.
  function automatic int ring_edge_after(input longint time_ps);
    int last;
    last = ring_edge_before(time_ps);
    if (ring_time(last + 1) - time_ps < 250) return last + 2;
    return last + 1;
  endfunction

  function automatic logic [31:0] clear_word(input logic [7:0] subband);
    logic [31:0] upper;
    upper = huambo_rbf_tb.next_random();
    return {upper[31:8], subband};
  endfunction

  function automatic string access_name(input int step);
    if (step == READ_STEP) return "read";
    return "write";
  endfunction

  function automatic string history_name(input int history);
    if (history == CLEARED) return "cleared";
    if (history == OLD_CONTEXT) return "old";
    return "unknown";
  endfunction

  function automatic string allowed_name(input int allowed);
    if (allowed == 3) return "either";
    if (allowed == 2) return "cleared";
    return "old";
  endfunction

  function automatic string reset_name(input int kind);
    if (kind == RESET_CORE) return "core reset";
    if (kind == RESET_RING) return "ring reset";
    return "reset of both ports";
  endfunction

  // ------------------------------------------------------------------
  // Records

  task automatic load();
    string folder;
    folder = {huambo_rbf_tb.cases, "/ctx_clear/", huambo_rbf_tb.test};
    foreach (params[k]) params[k] = 32'hDEAD_BEEF;
    $readmemh({folder, "/params.hex"}, params);
    if (params[4] == 32'hDEAD_BEEF) huambo_rbf_tb.abort($sformatf("clear: %s/params.hex is missing or short", folder));
    record_count = int'(params[4]);
    if (record_count > MAX_RECORDS) huambo_rbf_tb.abort("clear: more records than the bench holds");
    foreach (records[k]) records[k] = {4{32'hDEAD_BEEF}};
    $readmemh({folder, "/records.hex"}, records);
    if (record_count == 0 || records[LINES * record_count - 1] == {4{32'hDEAD_BEEF}})
      huambo_rbf_tb.abort($sformatf("clear: %s/records.hex is short", folder));
    $display("clear: vectors from %s: %0d records", folder, record_count);
  endtask

  function automatic logic [7:0] tag_of(input int index);
    return records[LINES * index][7:0];
  endfunction

  function automatic logic [127:0] column(input int index, input int history, input int number);
    return records[LINES * index + 5 + 2 * history + number];
  endfunction

  function automatic logic differs(input int index);
    return records[LINES * index][20];
  endfunction

  // Take the next record, which must have the role that the case expects
  task automatic take(input int role, output int index);
    logic [127:0] header;
    if (cursor >= record_count) huambo_rbf_tb.abort($sformatf("clear: case wants record %0d of %0d", cursor + 1, record_count));
    header = records[LINES * cursor];
    if (int'(header[15:8]) != role)
      huambo_rbf_tb.abort($sformatf("clear: record %0d has role %0d, the case expects %0d", cursor, header[15:8], role));
    index = cursor;
    cursor++;
  endtask

  // ------------------------------------------------------------------
  // Snapshot driver

  task automatic note_fourth(input int taken);
    fourth_edges[fourth_count % KEEP] = taken;
    fourth_count++;
  endtask

  // Offer one beat of a record from the current edge and return at the edge that takes it
  task automatic offer(input int index, input int beat, input int history, output int taken);
    logic ready;
    int waited;
    logic last;
    last = beat == 3;
    huambo_rbf_tb.snap_valid = 1'b1;
    huambo_rbf_tb.snap_data = records[LINES * index + 1 + beat];
    huambo_rbf_tb.snap_tag = tag_of(index);
    huambo_rbf_tb.snap_last = last;
    if (last) begin
      huambo_rbf_tb.expect_index = 1000 + index;
      huambo_rbf_tb.expect_tag = tag_of(index);
      huambo_rbf_tb.expect_column0 = column(index, history, 0);
      huambo_rbf_tb.expect_column1 = column(index, history, 1);
    end
    waited = 0;
    do begin
      ready = snap_ready;
      huambo_rbf_tb.core_cycles(1);
      waited++;
      if (waited > BEAT_TIMEOUT) huambo_rbf_tb.abort($sformatf("clear: snap_ready stays low for %0d cycles", BEAT_TIMEOUT));
    end while (!ready);
    huambo_rbf_tb.snapshot_idle();
    taken = huambo_rbf_tb.core_edge;

    // Follow the framing as the bench does, so DROPPED stays predicted
    if (beat == 0 && huambo_rbf_tb.block_open) huambo_rbf_tb.dropped_expected++;
    if (beat == 0) huambo_rbf_tb.block_open = 1'b1;
    if (last) begin
      huambo_rbf_tb.block_open = 1'b0;
      note_fourth(taken);
    end
  endtask

  task automatic send(input int index, input int first, input int count, input int history, output int taken);
    for (int beat = first; beat < first + count; beat++) offer(index, beat, history, taken);
  endtask

  task automatic block(input int role, input int history, output int taken);
    int index;
    take(role, index);
    send(index, 0, int'(records[LINES * index][19:16]), history, taken);
  endtask

  task automatic expect_edge(input int taken, input int wanted, input string what);
    if (taken != wanted) fail($sformatf("%s taken at core_clk edge %0d, expected %0d", what, taken, wanted));
  endtask

  // Hand the eigenvector checker the history that the update followed, for an offset at which the
  // documents allow either. The checker queued the update at its fourth beat, before the clear edge.
  task automatic hand_checker(input int taken, input int index, input int history);
    for (int slot = 0; slot < 8; slot++)
      if (huambo_rbf_tb.eig_checker.queue_edge[slot] == taken) begin
        huambo_rbf_tb.eig_checker.queue_column0[slot] = column(index, history, 0);
        huambo_rbf_tb.eig_checker.queue_column1[slot] = column(index, history, 1);
      end
  endtask

  // Tell from the first eigenvector beat which history an update followed
  task automatic watch(input int index, input int taken, input logic either, output int history);
    wait_edge(taken + WRITE_STEP - 1);
    history = UNKNOWN;
    if (eig_valid && eig_data == column(index, OLD_CONTEXT, 0)) history = OLD_CONTEXT;
    else if (eig_valid && eig_data == column(index, CLEARED, 0)) history = CLEARED;
    if (either && history != UNKNOWN) hand_checker(taken, index, history);
    if (history == UNKNOWN)
      fail($sformatf("update of subband %0d (fourth beat at edge %0d) follows neither history", tag_of(index), taken));
  endtask

  // Check the first beat of an update against one history, so that a failing case names the update as
  // well as the eigenvector checker does
  task automatic expect_history(input int index, input int taken, input int history, input string what);
    wait_edge(taken + WRITE_STEP - 1);
    if (!eig_valid || eig_data != column(index, history, 0))
      fail($sformatf("%s: update of subband %0d (fourth beat at edge %0d) differs from the model",
                     what, tag_of(index), taken));
  endtask

  // ------------------------------------------------------------------
  // Clear edge and outcome by the documents

  function automatic logic context_access(input int edge_number, input int planned);
    if (edge_number == planned + READ_STEP || edge_number == planned + WRITE_STEP) return 1'b1;
    for (int k = 0; k < KEEP; k++)
      if (k < fourth_count && (edge_number == fourth_edges[k] + READ_STEP || edge_number == fourth_edges[k] + WRITE_STEP))
        return 1'b1;
    return 1'b0;
  endfunction

  // The register file carries out the write at the fourth edge after ring_clk edge 9 (the fifth when the
  // first synchronizer stage resolves late), and the clear edge is two edges later, or three when the
  // engine reads or writes a context there.
  function automatic int clear_edge(input int first_edge, input int late, input int planned);
    int nominal;
    nominal = first_edge + 3 + late + 2;
    return context_access(nominal, planned) ? nominal + 1 : nominal;
  endfunction

  // Histories that the documents allow for an update whose fourth beat is taken at edge planned:
  // bit 0 for the old context, bit 1 for the cleared one
  // A late first synchronizer stage is allowed only when a core_clk edge lies within the guard of ring_clk
  // edge 9. Farther away a simulation without delays resolves on the first edge, so a clear that is one
  // edge late fails there.
  function automatic int allowed_histories(input int first_edge, input int close, input int planned);
    int mask;
    int low;
    int high;
    mask = 0;
    low = close < 0 ? first_edge - 1 : first_edge;
    high = close > 0 ? first_edge + 1 : first_edge;
    for (int first = low; first <= high; first++)
      for (int late = 0; late <= (close != 0 ? 1 : 0); late++)
        mask |= clear_edge(first, late, planned) < planned + READ_STEP ? 2 : 1;
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // Ring frames for the block

  task automatic check_answer(input logic [95:0] bytes, input int length, input logic [7:0] opcode,
                              input logic [7:0] address, input logic [31:0] data, input string what);
    if (length != 8) begin
      fail($sformatf("%s came back as a run of %0d bytes", what, length));
    end else begin
      if (bytes[7:0] != 8'(DUT_HOP - NODES) || bytes[15:8] != opcode || bytes[23:16] != address)
        fail($sformatf("%s came back with hop %0d, opcode %0d, address 0x%02h", what, bytes[7:0], bytes[15:8], bytes[23:16]));
      if (bytes[63:56] != STATUS_OK) fail($sformatf("%s: status %0d, expected 0", what, bytes[63:56]));
      if (bytes[55:24] != data) fail($sformatf("%s: data bytes 0x%08h, expected 0x%08h", what, bytes[55:24], data));
    end
  endtask

  task automatic clear_write(input logic [7:0] subband);
    logic [31:0] word;
    logic [31:0] data;
    logic [7:0] status;
    word = clear_word(subband);
    huambo_rbf_tb.register_access(OPCODE_WRITE, ADDRESS_CTX_CLEAR, word, data, status);
    if (status != STATUS_OK) fail($sformatf("write of 0x%08h to CTX_CLEAR: status %0d", word, status));
    if (data != word) fail($sformatf("write to CTX_CLEAR: data bytes changed to 0x%08h", data));
  endtask

  task automatic check_read(input string what);
    logic [31:0] data;
    logic [7:0] status;
    huambo_rbf_tb.register_access(OPCODE_READ, ADDRESS_CTX_CLEAR, FILLER, data, status);
    if (status != STATUS_OK || data != 32'h0)
      fail($sformatf("read of CTX_CLEAR %s: status %0d, data 0x%08h, expected 0 and 0x00000000", what, status, data));
  endtask

  // Clear from ring_clk edge launch, and report the first core_clk edge after edge 9 of the frame
  task automatic timed_clear(input int launch, input logic [7:0] subband, output int first_edge);
    logic [95:0] bytes;
    logic [31:0] word;
    int length;
    int edge_dut;
    longint edge_9_ps;
    word = clear_word(subband);
    huambo_rbf_tb.ring_acquire();
    if (huambo_rbf_tb.ring_edge > launch) fail($sformatf("bench timing: ring_clk edge %0d has passed", launch));
    while (huambo_rbf_tb.ring_edge < launch) huambo_rbf_tb.ring_cycles(1);
    huambo_rbf_tb.ring_send_now(huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, word), 8, edge_dut);
    while (huambo_rbf_tb.ring_edge < edge_dut + 9) huambo_rbf_tb.ring_cycles(1);
    edge_9_ps = ring_last_ps;
    huambo_rbf_tb.core_cycles(1);
    first_edge = core_last_ps - core_period_ps > edge_9_ps ? huambo_rbf_tb.core_edge - 1 : huambo_rbf_tb.core_edge;
    huambo_rbf_tb.ring_receive(bytes, length, RING_TIMEOUT);
    huambo_rbf_tb.ring_release();
    check_answer(bytes, length, OPCODE_WRITE, ADDRESS_CTX_CLEAR, word, $sformatf("clear of subband %0d", subband));
  endtask

  // Pick a launch edge and the fourth beat so that the nominal clear edge falls offset edges after the
  // context read (step 7) or write (step 285) of that update, with the beat at or after earliest.
  task automatic plan(input int step, input int offset, input int earliest, output int launch, output int planned,
                      output int first_edge, output int close);
    settle_clear_of_ring();
    launch = huambo_rbf_tb.ring_edge + 2;
    forever begin
      first_edge = core_edge_after(ring_time(launch + LAUNCH_TO_EDGE_9), close);
      planned = first_edge + CLEAR_DELAY - step - offset;
      if (planned >= earliest && planned >= huambo_rbf_tb.core_edge + 8) break;
      launch++;
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration of the cases: the reset values, so that no write is needed after a core reset

  task automatic configure();
    huambo_rbf_tb.loopback_stop();
    huambo_rbf_tb.register_write(ADDRESS_SQRT_LAMBDA, params[0]);
    for (int k = 0; k < 3; k++) huambo_rbf_tb.register_write(ADDRESS_COEF1 + 8'(4 * k), params[1 + k]);
    huambo_rbf_tb.write_control(32'h0);
    huambo_rbf_tb.active_source = -1;
  endtask

  // ------------------------------------------------------------------
  // Clear of one subband across the context read and write of its update

  task automatic same_subband_point(input int step, input int offset, input int point);
    int prime;
    int target;
    int traffic;
    int follow;
    int prime_taken;
    int taken;
    int traffic_taken;
    int follow_taken;
    int launch;
    int planned;
    int first_edge;
    int first_actual;
    int close;
    int allowed;
    int given;
    int history;
    logic watched;
    take(PRIME, prime);
    take(TARGET, target);
    take(TRAFFIC, traffic);
    take(FOLLOW, follow);
    huambo_rbf_tb.wait_updates_done();
    send(prime, 0, 4, 0, prime_taken);
    send(target, 0, 3, 0, taken);
    plan(step, offset, prime_taken + INTERVAL + 4, launch, planned, first_edge, close);
    allowed = allowed_histories(first_edge, close, planned);

    // Give the checker the history of an exact synchronizer, and correct it below where either is allowed
    given = clear_edge(first_edge, 0, planned) < planned + READ_STEP ? CLEARED : OLD_CONTEXT;
    if (allowed == 1) given = OLD_CONTEXT;
    if (allowed == 2) given = CLEARED;
    history = UNKNOWN;
    watched = 1'b0;
    fork
      timed_clear(launch, tag_of(target), first_actual);
      begin
        wait_edge(planned - 1);
        offer(target, 3, given, taken);
        send(traffic, 0, 4, 0, traffic_taken);
        while (!watched) huambo_rbf_tb.core_cycles(1);
        send(follow, 0, 4, history == UNKNOWN ? given : history, follow_taken);
        expect_history(follow, follow_taken, history == UNKNOWN ? given : history,
                       $sformatf("clear %0d edges from the context %s, next update after one that read the %s context",
                                 offset, access_name(step), history_name(history == UNKNOWN ? given : history)));
      end
      begin
        watch(target, planned, allowed == 3, history);
        watched = 1'b1;
      end
    join
    huambo_rbf_tb.wait_updates_done();

    if (first_actual != first_edge) fail($sformatf("bench timing: first core_clk edge after ring_clk edge 9 is %0d, planned %0d", first_actual, first_edge));
    expect_edge(taken, planned, "fourth beat before the clear");
    expect_edge(traffic_taken, planned + INTERVAL, "fourth beat of the next update");
    expect_edge(follow_taken, planned + 2 * INTERVAL, "fourth beat of the update after it");
    if (history != UNKNOWN && !allowed[history])
      fail($sformatf("clear %0d edges from the context %s of subband %0d: the update read the %s context, which the documents do not allow",
                     offset, access_name(step), tag_of(target), history_name(history)));
    if (allowed == 3) either_points++;
    seen[point] = history;
    report($sformatf("nominal clear edge %0d from the context %s of subband %0d: allowed %s, update read the %s context",
             offset, access_name(step), tag_of(target), allowed_name(allowed), history_name(history)));
  endtask

  task automatic same_subband_sweep();
    int point;
    int switches;
    point = 0;
    for (int offset = -4; offset <= 3; offset++) begin
      same_subband_point(READ_STEP, offset, point);
      point++;
    end
    for (int offset = -3; offset <= 3; offset++) begin
      same_subband_point(WRITE_STEP, offset, point);
      point++;
    end

    // Exactly one switch from the cleared context to the old one as the clear moves later
    switches = 0;
    for (int k = 1; k < point; k++)
      if (seen[k] != seen[k - 1]) switches++;
    if (seen[0] != CLEARED || seen[point - 1] != OLD_CONTEXT || switches != 1)
      fail($sformatf("the sweep switches history %0d times, from %0d to %0d, expected once from cleared to old", switches, seen[0], seen[point - 1]));
    report($sformatf("sweep of %0d clear positions, %0d where either history is allowed, %0d switch", point, either_points, switches));
  endtask

  // ------------------------------------------------------------------
  // Clear of one subband across the context read and write of another

  task automatic other_subband_point(input int step, input int offset);
    int traffic;
    int target;
    int taken;
    int target_taken;
    int launch;
    int planned;
    int first_edge;
    int first_actual;
    int close;
    int clear_at;
    take(TRAFFIC, traffic);
    take(TARGET, target);
    huambo_rbf_tb.wait_updates_done();
    send(traffic, 0, 3, 0, taken);
    plan(step, offset, 0, launch, planned, first_edge, close);
    clear_at = clear_edge(first_edge, 0, planned);
    fork
      timed_clear(launch, tag_of(target), first_actual);
      begin
        wait_edge(planned - 1);
        offer(traffic, 3, 0, taken);
        send(target, 0, 4, CLEARED, target_taken);
      end
    join
    huambo_rbf_tb.wait_updates_done();
    if (first_actual != first_edge) fail($sformatf("bench timing: first core_clk edge after ring_clk edge 9 is %0d, planned %0d", first_actual, first_edge));
    expect_edge(taken, planned, "fourth beat of the other subband");
    expect_edge(target_taken, planned + INTERVAL, "fourth beat of the cleared subband");
    report($sformatf("subband %0d cleared %0d edges from the context %s of subband %0d (clear edge %0d of the update)",
             tag_of(target), offset, access_name(step), tag_of(traffic), clear_at - planned));
  endtask

  task automatic other_subband_sweep();
    int taken;
    block(PRIME, 0, taken);
    for (int offset = -2; offset <= 2; offset++) other_subband_point(READ_STEP, offset);
    for (int offset = -2; offset <= 2; offset++) other_subband_point(WRITE_STEP, offset);
  endtask

  // ------------------------------------------------------------------
  // Clear edge at a completed update, a dropped block and a loopback overrun

  task automatic coincidence_point(input int offset);
    int finishing;
    int opened;
    int closing;
    int target;
    int taken;
    int closing_taken;
    int launch;
    int planned;
    int first_edge;
    int first_actual;
    int close;
    int meet;
    logic [31:0] data;
    take(TRAFFIC, finishing);
    take(PARTIAL, opened);
    take(TRAFFIC, closing);
    take(TARGET, target);
    huambo_rbf_tb.wait_updates_done();
    send(finishing, 0, 3, 0, taken);
    plan(WRITE_STEP, offset, 0, launch, planned, first_edge, close);
    meet = planned + WRITE_STEP;
    fork
      timed_clear(launch, tag_of(target), first_actual);
      begin
        wait_edge(planned - 1);
        offer(finishing, 3, 0, taken);
        send(opened, 0, 1, 0, taken);
        wait_edge(meet - 1);
        offer(closing, 0, 0, closing_taken);
        send(closing, 1, 3, 0, taken);
        send(target, 0, 4, CLEARED, taken);
      end

      // Overrun: the second of two samples three cycles apart is taken at edge meet
      begin
        wait_edge(meet - 5);
        huambo_rbf_tb.lb_burst = 2;
        huambo_rbf_tb.lb_wait = 0;
        huambo_rbf_tb.lb_mode = 3;
      end
    join
    huambo_rbf_tb.wait_updates_done();
    if (first_actual != first_edge) fail($sformatf("bench timing: first core_clk edge after ring_clk edge 9 is %0d, planned %0d", first_actual, first_edge));
    expect_edge(closing_taken, meet, "beat that closes the open block");

    // Counters and status are those of the traffic alone
    huambo_rbf_tb.register_check(ADDRESS_UPDATES, 32'(huambo_rbf_tb.updates_seen - huambo_rbf_tb.updates_at_reset), "UPDATES after a clear");
    huambo_rbf_tb.register_check(ADDRESS_DROPPED, 32'(huambo_rbf_tb.dropped_expected), "DROPPED after a clear");
    huambo_rbf_tb.register_check(ADDRESS_STATUS, 32'h1, "STATUS after a clear and an overrun");
    huambo_rbf_tb.register_write(ADDRESS_STATUS, 32'h1);
    report($sformatf("clear edge %0d edges from a context write, a dropped block and an overrun checked", offset));
  endtask

  task automatic coincidence_sweep();
    int taken;
    if (huambo_rbf_tb.loopback_length == 0) begin
      for (int k = 0; k < 16; k++) huambo_rbf_tb.loopback[k] = {5{32'h0800_1000 + 32'(k)}};
      huambo_rbf_tb.loopback_length = 16;
    end
    huambo_rbf_tb.write_control(32'h1);
    block(PRIME, 0, taken);
    for (int offset = -2; offset <= 2; offset++) coincidence_point(offset);
    huambo_rbf_tb.write_control(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Register map, a subband never written, and clears at the fastest frame rate

  task automatic batch(input logic [95:0] runs [8], output logic [95:0] answers [8]);
    int lengths [8];
    int answer_lengths [8];
    for (int k = 0; k < 8; k++) lengths[k] = 8;
    huambo_rbf_tb.ring_batch(8, runs, lengths, answers, answer_lengths);
    for (int k = 0; k < 8; k++)
      check_answer(answers[k], answer_lengths[k], runs[k][15:8], runs[k][23:16],
                   runs[k][15:8] == OPCODE_WRITE ? runs[k][55:24] : answers[k][55:24], $sformatf("frame %0d of a batch", k));
  endtask

  function automatic logic [95:0] clear_frame(input logic [7:0] subband, input logic [23:0] upper);
    return huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, {upper, subband});
  endfunction

  function automatic logic [95:0] read_frame(input logic [7:0] address);
    return huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_READ, address, FILLER);
  endfunction

  // Read of CTX_CLEAR whose data bytes name a subband that must stay untouched
  function automatic logic [95:0] read_naming(input logic [7:0] subband);
    return huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_READ, ADDRESS_CTX_CLEAR, {FILLER[31:8], subband});
  endfunction

  task automatic ring_cases();
    logic [7:0] unmapped [3];
    logic [95:0] runs [8];
    logic [95:0] answers [8];
    int taken;
    int first [4];
    int index;

    // Read of CTX_CLEAR, and the unmapped addresses below it
    check_read("after reset");
    unmapped = '{8'h38, 8'h3C, 8'h40};
    foreach (unmapped[k]) begin
      huambo_rbf_tb.expect_status(OPCODE_WRITE, unmapped[k], 32'hFFFF_FFFF, STATUS_ADDRESS, $sformatf("write to address 0x%02h", unmapped[k]));
      huambo_rbf_tb.expect_status(OPCODE_READ, unmapped[k], FILLER, STATUS_ADDRESS, $sformatf("read of address 0x%02h", unmapped[k]));
    end
    report("read of CTX_CLEAR and writes to 0x38, 0x3C and 0x40 checked");

    // Clear a subband that was never written, twice
    clear_write(8'h00);
    clear_write(8'h00);
    check_read("after a clear");
    block(TARGET, 0, taken);
    block(FOLLOW, 0, taken);
    huambo_rbf_tb.wait_updates_done();
    huambo_rbf_tb.check_counters();
    report("clears of a subband never written checked");

    // Prime six subbands, then clear one of them in seven frames at the minimum spacing, with a read of
    // CTX_CLEAR among them whose data bytes name the untouched 0xA5
    for (int k = 0; k < 4; k++) begin
      take(PRIME, index);
      first[k] = index;
      send(index, 0, 4, 0, taken);
    end
    block(PRIME, 0, taken);
    block(PRIME, 0, taken);
    block(TRAFFIC, 0, taken);
    runs[0] = clear_frame(tag_of(first[0]), 24'h00_0000);
    runs[1] = clear_frame(tag_of(first[0]), 24'hFF_FFFF);
    runs[2] = read_naming(UNTOUCHED);
    for (int k = 3; k < 8; k++) runs[k] = clear_frame(tag_of(first[0]), 24'(huambo_rbf_tb.next_random()));
    batch(runs, answers);
    if (answers[2][55:24] != 32'h0) fail($sformatf("read of CTX_CLEAR in a batch gives 0x%08h", answers[2][55:24]));
    block(TARGET, CLEARED, taken);
    block(TRAFFIC, 0, taken);
    block(TRAFFIC, 0, taken);
    report("seven clears of one subband at the fastest frame rate checked");

    // Clear four subbands at the fastest rate while an update runs, byte 1 of one word naming the untouched 0xA5
    // Write 0xA5 to SCRATCH just before a read of CTX_CLEAR, because the ring crossing may keep the data
    // of the last write for a read, and that read must not clear subband 0xA5.
    runs[0] = clear_frame(tag_of(first[1]), 24'h00_0000);
    runs[1] = clear_frame(tag_of(first[2]), 24'hA5_A5A5);
    runs[2] = huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_SCRATCH, {FILLER[31:8], UNTOUCHED});
    runs[3] = read_naming(UNTOUCHED);
    runs[4] = clear_frame(tag_of(first[3]), 24'h12_3456);
    runs[5] = read_frame(ADDRESS_DROPPED);
    runs[6] = clear_frame(8'hFF, 24'h00_00A5);
    runs[7] = read_frame(ADDRESS_STATUS);
    batch(runs, answers);
    huambo_rbf_tb.scratch = {FILLER[31:8], UNTOUCHED};
    if (answers[3][55:24] != 32'h0) fail($sformatf("read of CTX_CLEAR in a batch gives 0x%08h", answers[3][55:24]));
    if (answers[5][55:24] != 32'(huambo_rbf_tb.dropped_expected)) fail($sformatf("DROPPED reads 0x%08h in a batch of clears", answers[5][55:24]));
    if (answers[7][55:24] != 32'h0) fail($sformatf("STATUS reads 0x%08h in a batch of clears", answers[7][55:24]));
    for (int k = 0; k < 4; k++) block(TARGET, CLEARED, taken);
    block(TRAFFIC, 0, taken);
    block(TRAFFIC, 0, taken);
    huambo_rbf_tb.wait_updates_done();
    huambo_rbf_tb.check_counters();
    report("clears of several subbands at the fastest frame rate checked");
  endtask

  // ------------------------------------------------------------------
  // Clears during the status clear after a core reset and in the cycles after it

  // Hold the core reset for 35 edges, rising before edge rise, and find the first edge that samples snap_ready high
  task automatic core_reset_pulse(input int rise);
    wait_edge(rise - 36);
    huambo_rbf_tb.set_core_reset(1'b0);
    wait_edge(rise - 1);
    huambo_rbf_tb.set_core_reset(1'b1);
    if (huambo_rbf_tb.core_rise_edge != rise) fail($sformatf("bench timing: core reset rises before edge %0d, planned %0d", huambo_rbf_tb.core_rise_edge, rise));
    huambo_rbf_tb.note_core_reset();
    huambo_rbf_tb.core_cycles(1);
    while (!snap_ready) huambo_rbf_tb.core_cycles(1);
    ready_edge = huambo_rbf_tb.core_edge + 1;
  endtask

  task automatic status_clear_point(input int offset, input int ready_after);
    logic [95:0] bytes [2];
    logic [31:0] words [2];
    int lengths [2];
    int first_index;
    int second_index;
    int taken;
    int launch;
    int early_launch;
    int first_edge;
    int first_actual;
    int close;
    int rise;
    int edge_dut;
    int early_dut;
    longint rise_ps;
    longint edge_9_ps;
    take(TARGET, first_index);
    take(TARGET, second_index);
    huambo_rbf_tb.wait_updates_done();

    // Place the reset so that the nominal clear edge of the second frame falls offset edges from the
    // rise of snap_ready, and the first frame reaches the block at the first edge after the rise
    settle_clear_of_ring();
    launch = huambo_rbf_tb.ring_edge + 40;
    first_edge = core_edge_after(ring_time(launch + LAUNCH_TO_EDGE_9), close);
    rise = first_edge + CLEAR_DELAY - ready_after - offset;
    rise_ps = core_last_ps + longint'(rise - 1 - huambo_rbf_tb.core_edge) * core_period_ps + 100;
    early_launch = ring_edge_after(rise_ps) - (1 + 8 * DUT_HOP);
    words[0] = clear_word(tag_of(first_index));
    words[1] = clear_word(tag_of(second_index));
    fork
      core_reset_pulse(rise);
      begin
        huambo_rbf_tb.ring_acquire();
        while (huambo_rbf_tb.ring_edge < early_launch) huambo_rbf_tb.ring_cycles(1);
        huambo_rbf_tb.ring_send_now(huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, words[0]), 8, early_dut);
        while (huambo_rbf_tb.ring_edge < launch) huambo_rbf_tb.ring_cycles(1);
        huambo_rbf_tb.ring_send_now(huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, words[1]), 8, edge_dut);
        while (huambo_rbf_tb.ring_edge < edge_dut + 9) huambo_rbf_tb.ring_cycles(1);
        edge_9_ps = ring_last_ps;
        huambo_rbf_tb.core_cycles(1);
        first_actual = core_last_ps - core_period_ps > edge_9_ps ? huambo_rbf_tb.core_edge - 1 : huambo_rbf_tb.core_edge;
        for (int k = 0; k < 2; k++) huambo_rbf_tb.ring_receive(bytes[k], lengths[k], RING_TIMEOUT);
        huambo_rbf_tb.ring_release();
      end
    join

    if (early_dut < huambo_rbf_tb.core_rise_ring_edge) fail("bench timing: the first frame reached the block before the core reset ended");
    if (early_dut == huambo_rbf_tb.core_rise_ring_edge) first_allowed++;
    if (first_actual != first_edge) fail($sformatf("bench timing: first core_clk edge after ring_clk edge 9 is %0d, planned %0d", first_actual, first_edge));
    for (int k = 0; k < 2; k++)
      check_answer(bytes[k], lengths[k], OPCODE_WRITE, ADDRESS_CTX_CLEAR, words[k], $sformatf("clear %0d after a core reset", k + 1));
    if (ready_edge - rise != ready_after)
      fail($sformatf("snap_ready rises %0d edges after the core reset with clears, %0d without", ready_edge - rise, ready_after));
    check_read("after a core reset");
    send(first_index, 0, 4, CLEARED, taken);
    send(second_index, 0, 4, CLEARED, taken);
    block(FOLLOW, 0, taken);
    huambo_rbf_tb.wait_updates_done();
    report($sformatf("clears at ring_clk edge %0d after the reset and %0d edges from the rise of snap_ready checked",
             early_dut - huambo_rbf_tb.core_rise_ring_edge + 1, first_edge + CLEAR_DELAY - rise - ready_after));
  endtask

  task automatic status_clear_sweep();
    int rise;
    int ready_after;
    huambo_rbf_tb.wait_updates_done();
    rise = huambo_rbf_tb.core_edge + 60;
    core_reset_pulse(rise);
    ready_after = ready_edge - rise;
    report($sformatf("snap_ready rises %0d core_clk edges after a core reset without clears", ready_after));
    for (int offset = -4; offset <= 2; offset++) status_clear_point(offset, ready_after);
    report($sformatf("%0d clears in the first frame after a core reset", first_allowed));
    huambo_rbf_tb.check_counters();
  endtask

  // ------------------------------------------------------------------
  // Resets in the middle of a clear, then a clear in the first frame that the rules allow

  task automatic reset_point(input int kind, input int offset, input real phase);
    logic [95:0] bytes [3];
    logic [31:0] swept_word;
    logic [31:0] after_word;
    int lengths [3];
    int runs;
    int edge_dut;
    int edge_after;
    int edge_read;
    int fall_edge;
    int target;
    int relation;
    int predicted_length;
    int rise_order;
    int swept_index;
    int after_index;
    int traffic;
    int follow;
    int taken;
    int allowed;
    int history;
    int prime_taken;
    int swept_taken;
    int after_taken;
    longint fall_ps;
    longint rise_ps;
    longint late_ps;
    logic watched;
    real rise_delay;
    string label;

    // Prime two subbands when no core reset follows, so that their clears can be seen
    if (kind == RESET_RING) begin
      take(PRIME, swept_index);
      send(swept_index, 0, 4, 0, prime_taken);
      take(PRIME, after_index);
      send(after_index, 0, 4, 0, taken);
      wait_edge(prime_taken + INTERVAL);
    end else begin
      huambo_rbf_tb.wait_updates_done();
    end
    swept_word = clear_word(kind == RESET_RING ? tag_of(swept_index) : 8'(huambo_rbf_tb.next_random()));
    rise_order = huambo_rbf_tb.random_range(0, 2);
    rise_delay = RING_PERIOD_NS * (0.1 + 0.8 * real'(huambo_rbf_tb.random_range(0, 1000)) / 1000.0);
    label = $sformatf("%s, clear at frame edge %0d + %0.2f ns", reset_name(kind), offset, phase);

    huambo_rbf_tb.ring_acquire();
    huambo_rbf_tb.ring_cycles(1);
    edge_dut = huambo_rbf_tb.ring_edge + 1 + 8 * DUT_HOP;
    fall_edge = edge_dut + offset;

    // Send the clear after the reset at the first edge that the rules allow: the first ring_clk edge after
    // core_rst_n rises, and edge 6 after ring_rst_n rises
    fall_ps = ring_time(fall_edge) + 100 + longint'(phase * 1000.0);
    rise_ps = fall_ps + longint'(RESET_MINIMUM_NS * 1000.0);
    late_ps = rise_ps + longint'(rise_delay * 1000.0);
    target = edge_dut + 9;
    if (kind != RESET_RING) target = huambo_rbf_tb.larger(target, ring_edge_after(kind == RESET_BOTH && rise_order == 1 ? late_ps : rise_ps));
    if (kind != RESET_CORE) target = huambo_rbf_tb.larger(target, ring_edge_after(kind == RESET_BOTH && rise_order == 2 ? late_ps : rise_ps) + 5);
    if (kind != RESET_RING) begin
      take(TARGET, after_index);
    end
    after_word = clear_word(tag_of(after_index));

    fork
      begin
        int edge_check;
        huambo_rbf_tb.ring_send_now(huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, swept_word), 8, edge_check);
        huambo_rbf_tb.wait_ring_edge(target - 1 - 8 * DUT_HOP);
        huambo_rbf_tb.ring_send_now(huambo_rbf_tb.frame(8'(DUT_HOP), OPCODE_WRITE, ADDRESS_CTX_CLEAR, after_word), 8, edge_after);
        huambo_rbf_tb.ring_cycles(1);
        huambo_rbf_tb.ring_send_now(read_frame(ADDRESS_CTX_CLEAR), 8, edge_read);
      end
      begin
        huambo_rbf_tb.wait_ring_edge(fall_edge);
        #(phase);
        huambo_rbf_tb.away_from_edges();
        if (kind != RESET_RING) huambo_rbf_tb.set_core_reset(1'b0);
        if (kind != RESET_CORE) huambo_rbf_tb.set_ring_reset(1'b0);
        #(RESET_MINIMUM_NS);
        if (kind == RESET_CORE) huambo_rbf_tb.set_core_reset(1'b1);
        else if (kind == RESET_RING) huambo_rbf_tb.set_ring_reset(1'b1);
        else if (rise_order == 0) begin
          huambo_rbf_tb.set_core_reset(1'b1);
          huambo_rbf_tb.set_ring_reset(1'b1);
        end else if (rise_order == 1) begin
          huambo_rbf_tb.set_ring_reset(1'b1);
          #(rise_delay);
          huambo_rbf_tb.set_core_reset(1'b1);
        end else begin
          huambo_rbf_tb.set_core_reset(1'b1);
          #(rise_delay);
          huambo_rbf_tb.set_ring_reset(1'b1);
        end
        if (kind != RESET_RING) huambo_rbf_tb.note_core_reset();
      end
    join

    // Collect the swept frame, possibly cut short or lost, then the clear and the read after the reset
    runs = 0;
    for (int k = 0; k < 3; k++) begin
      lengths[k] = -1;
      bytes[k] = '0;
    end
    for (int k = 0; k < 3; k++) begin
      huambo_rbf_tb.ring_receive(bytes[k], lengths[k], RING_TIMEOUT);
      if (lengths[k] < 0) break;
      runs++;
      if (lengths[k] == 8 && bytes[k][15:8] == OPCODE_READ && bytes[k][23:16] == ADDRESS_CTX_CLEAR) break;
    end
    huambo_rbf_tb.ring_release();
    if (runs < 2) begin
      fail($sformatf("%s: %0d run(s) came back, expected the two frames after the reset", label, runs));
      return;
    end
    check_answer(bytes[runs - 2], lengths[runs - 2], OPCODE_WRITE, ADDRESS_CTX_CLEAR, after_word, $sformatf("%s: clear after the reset", label));
    check_answer(bytes[runs - 1], lengths[runs - 1], OPCODE_READ, ADDRESS_CTX_CLEAR, 32'h0, $sformatf("%s: read after the reset", label));

    // Frame after the reset at the first edge that the rules allow
    if (kind != RESET_RING && edge_after < huambo_rbf_tb.core_rise_ring_edge)
      fail($sformatf("bench timing: %s: the clear reached the block before the core reset ended", label));
    if (kind != RESET_CORE && edge_after < huambo_rbf_tb.ring_rise_edge + 5)
      fail($sformatf("bench timing: %s: the clear reached the block before edge 6 after the ring reset", label));
    if (kind == RESET_CORE && edge_after == huambo_rbf_tb.core_rise_ring_edge) first_allowed++;
    if (kind == RESET_RING && edge_after == huambo_rbf_tb.ring_rise_edge + 5) first_allowed++;
    if (kind == RESET_BOTH && edge_after == huambo_rbf_tb.larger(huambo_rbf_tb.ring_rise_edge + 5, huambo_rbf_tb.core_rise_ring_edge)) first_allowed++;

    // Swept frame: status 0x01 exactly when the node sees the core reset during the access
    allowed = 2;
    if (kind == RESET_CORE) begin
      relation = huambo_rbf_tb.core_reset_overlap(edge_dut, 1'b1);
      if (runs != 3) fail($sformatf("%s: the swept clear did not come back", label));
      else if (lengths[0] != 8 || bytes[0][63:56] != (relation == 0 ? STATUS_RESET : STATUS_OK))
        fail($sformatf("%s: the swept clear came back as %0d bytes with status %0d, expected status %0d", label, lengths[0],
                       bytes[0][63:56], relation == 0 ? 1 : 0));
    end else begin
      predicted_length = huambo_rbf_tb.ring_fall_edge + 2 - (edge_dut + 7) + 1;
      if (predicted_length < 0) predicted_length = 0;
      if (predicted_length > 8) predicted_length = 8;
      if (runs != (predicted_length > 0 ? 3 : 2))
        fail($sformatf("%s: %0d runs came back, expected %0d", label, runs, predicted_length > 0 ? 3 : 2));
      else if (predicted_length > 0 && lengths[0] != predicted_length)
        fail($sformatf("%s: the cut clear came back as %0d bytes, expected %0d", label, lengths[0], predicted_length));
      else if (predicted_length == 8 && bytes[0][63:56] != STATUS_OK)
        fail($sformatf("%s: the complete clear has status %0d", label, bytes[0][63:56]));

      // A clear whose frame is cut may or may not take effect, and one that left complete has
      allowed = predicted_length == 8 ? 2 : 3;
    end

    // Next updates: the cleared subband after the reset, and the swept one when the core kept its contexts
    if (kind != RESET_RING) huambo_rbf_tb.wait_snap_ready();
    if (kind == RESET_RING) begin
      take(TARGET, swept_index);
      take(TARGET, after_index);
      take(TRAFFIC, traffic);
      take(FOLLOW, follow);
      swept_taken = -1;
      after_taken = -1;
      history = UNKNOWN;
      watched = 1'b0;
      fork
        begin
          send(swept_index, 0, 4, allowed == 3 ? OLD_CONTEXT : CLEARED, swept_taken);
          send(after_index, 0, 4, CLEARED, after_taken);
          send(traffic, 0, 4, 0, taken);
          while (!watched) huambo_rbf_tb.core_cycles(1);
          send(follow, 0, 4, history == UNKNOWN ? CLEARED : history, taken);
        end
        begin
          while (swept_taken < 0) huambo_rbf_tb.core_cycles(1);
          watch(swept_index, swept_taken, allowed == 3, history);
          watched = 1'b1;
        end
        begin
          while (after_taken < 0) huambo_rbf_tb.core_cycles(1);
          expect_history(after_index, after_taken, CLEARED, {label, ": clear after the reset"});
        end
      join
      if (history != UNKNOWN && !allowed[history]) fail($sformatf("%s: the swept clear did not take effect although its frame was complete", label));
      if (allowed == 3) either_points++;
    end else begin
      send(after_index, 0, 4, CLEARED, taken);
      block(FOLLOW, 0, taken);
    end
    huambo_rbf_tb.wait_updates_done();
    report({label, " checked"});
  endtask

  task automatic reset_sweep(input int kind, input int extra);
    int count = 0;
    real phase;
    for (int offset = -3; offset <= 15; offset++) begin
      phase = 0.1 + 7.6 * real'(huambo_rbf_tb.random_range(0, 999)) / 1000.0;
      reset_point(kind, offset, phase);
      count++;
    end
    for (int offset = 8; offset < 8 + extra; offset++) begin
      phase = 0.1 + 7.6 * real'(huambo_rbf_tb.random_range(0, 999)) / 1000.0;
      reset_point(kind, offset, phase);
      count++;
    end
    report($sformatf("%0d points of a %s in the middle of a clear, %0d with the next clear at the first allowed ring_clk edge, %0d where either outcome is allowed",
             count, reset_name(kind), first_allowed, either_points));
    first_allowed = 0;
    either_points = 0;
  endtask

  // ------------------------------------------------------------------
  // Run the cases of the run named by +test, after its own

  task automatic run_cases();
    int enabled = 0;
    void'($value$plusargs("clear=%d", enabled));
    if (enabled == 0) return;
    huambo_rbf_tb.wait_updates_done();
    load();
    configure();
    $display("clear: context clear cases of run %s", huambo_rbf_tb.test);
    case (huambo_rbf_tb.test)
      "ring": ring_cases();
      "repeat": same_subband_sweep();
      "coef": other_subband_sweep();
      "tags": coincidence_sweep();
      "reset_core": begin
        status_clear_sweep();
        reset_sweep(RESET_CORE, 4);
      end
      "reset_ring": reset_sweep(RESET_RING, 0);
      "reset_both": reset_sweep(RESET_BOTH, 0);
      default: huambo_rbf_tb.abort($sformatf("clear: run %s has no context clear cases", huambo_rbf_tb.test));
    endcase
    huambo_rbf_tb.wait_updates_done();
    if (cursor != record_count) fail($sformatf("%0d of %0d records were sent", cursor, record_count));
    huambo_rbf_tb.check_counters();
    report($sformatf("context clear cases of run %s done", huambo_rbf_tb.test));
  endtask
endmodule
