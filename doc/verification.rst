Huambo-RBF verification plan
============================

The testbench ``huambo_rbf_tb`` checks ``huambo_rbf`` at its ports against the Huambo-RBF interface and
the Huambo-RBF specification. It was written from those documents and not from the RTL. Every
eigenvector beat is compared bit for bit with the vectors of the reference model, every ring answer with
the register map, and every reset with the reset rules of the interface. The bench has twelve runs,
selected with ``+test=NAME``, and each run ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line.

Bench structure
---------------

The design stands once, as ``dut``, with its default ``LANES``. Around it the bench has these parts:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Part
     - File
     - Function
   * - top, drivers and runs
     - ``tb/huambo_rbf_tb.sv``
     - clocks and resets, snapshot and loopback drivers, ring host, register accesses, the twelve runs
   * - ring node model
     - ``tb/huambo_tb_ring_node.sv``
     - another node of the ring with 16 registers of its own, forwarding with the same delay and frame
       rules
   * - ring forwarding checker
     - ``tb/huambo_tb_ring_checker.sv``
     - compares the block's ``ring_out`` with its ``ring_in`` eight ``ring_clk`` edges earlier
   * - eigenvector checker
     - ``tb/huambo_tb_eig_checker.sv``
     - queues each block at its fourth beat and checks its two output beats and its latency

The ring runs from the bench's host through two modelled nodes, the block and two more modelled nodes
back to the host. A frame reaches the block with a hop count of 2. Nodes 0 and 1 stand before the block,
nodes 3 and 4 after it, and every frame returns to the host with its hop count lowered by 5.

``core_clk`` has the period of ``+period_ns`` (1.01725 ns in sign-off), except in one part of the ``ring``
run, which slows it to 12 ns. ``ring_clk`` has a period of
8.138 ns and starts at a phase between 0.6 and 3.9 ns that depends on ``+seed``, so the two clocks keep no
fixed relation. Every run starts with both resets low from time 0 for the minimum length of 4
``ring_clk`` periods (32.552 ns). The bench changes a reset port only when no clock edge lies within
30 ps, so its edge counts after a change are exact.

Procedural code in the bench drives the ports 0.1 ns after a clock edge with blocking assignments.
Verilator runs a non-blocking assignment in an initial block as a blocking one, so a drive at the edge
would race with the design. The design's outputs are read 0.1 ns after an edge, which gives the value
that the next edge samples.

Test vectors
------------

The reference model writes the vectors with ``python3 -m model.vectors`` into ``tests/cases/RUN/``, one
folder for each run, in the test-vector format of the reference model (``params.hex``, ``coefs.hex``,
``blocks.hex``, ``expect.hex``, ``lb.hex`` and ``measured.hex``). The bench reads them from the
repository root. Each record of ``blocks.hex`` names its coefficient source. Before the record's first
beat, the bench writes that manual set into ``COEF1`` to ``COEF3`` with ``COEF_SOURCE`` = 0, or it
calibrates on ``lb.hex`` and sets ``COEF_SOURCE`` = 1 for the measured set. A record with bit 20 set
follows a core reset, after which the bench writes the configuration again. A missing or short vector
file fails the run.

Checks in every run
-------------------

========================================= ===========================================================================
Check                                     Rule
========================================= ===========================================================================
eigenvector data                          both beats of each update equal ``expect.hex`` bit for bit, column 0 first
``eig_tag``                               equals the tag of the block in both beats
``eig_valid``                             high for exactly two consecutive cycles per update and never without an
                                          update outstanding
latency                                   from the edge that takes the fourth beat to the first edge with
                                          ``eig_valid`` high, equal for every update of the run and equal to
                                          285 cycles (Huambo-RBF algorithm, schedule figures for ``LANES`` = 3)
``snap_ready`` in reset                   low from ``core_clk`` edge 4 after ``core_rst_n`` falls until 255 cycles
                                          after it rises
``snap_ready`` pacing                     low in the three cycles after every beat taken
``eig_valid`` in reset                    low from edge 4 after ``core_rst_n`` falls, and updates in progress are lost
ring forwarding at the block              every byte leaves 8 ``ring_clk`` edges after it arrived, runs keep their
                                          lengths, byte 0 of every run is lowered by 1, and only bytes 3 to 7 of a
                                          frame that the block executes may change
ring during a ring reset                  forwarding stops at edge 4 after the fall, ``ring_out_valid`` is low and
                                          ``ring_out_data`` is 0 until the first run after the reset, and runs cut by
                                          the reset stay discarded to their end
modelled nodes                            each node executes exactly the frames addressed to it
counters at the end                       ``UPDATES`` and ``DROPPED`` match the updates and dropped blocks since the
                                          last core reset, and ``OVERRUN`` is clear
watchdog                                  300 us of simulated time, 600 us in the reset runs
========================================= ===========================================================================

Runs
----

The entries of the bench in ``design.json`` are the twelve lines below, in this order. Sign-off adds
``+period_ns`` to each. The reset runs start every register at a random value
(``+verilator+rand+reset+2``) so that the first reset acts on a random state.

.. code-block:: text

   +test=workload
   +test=idle
   +test=quarter
   +test=repeat
   +test=tags
   +test=stalls +seed=3
   +test=coef
   +test=ring
   +test=reset_core +seed=5 +verilator+rand+reset+2 +verilator+seed+5
   +test=reset_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6
   +test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7
   +test=fullscale

.. list-table::
   :header-rows: 1
   :widths: 14 58 12 16

   * - Run
     - What it does and checks
     - Covers
     - Figures
   * - ``workload``
     - Configures, starts loopback and calibration, waits for ``CAL_COUNT``, checks ``MEAS1`` to ``MEAS3``,
       selects the measured set, then sends 48 blocks on 12 tags as fast as ``snap_ready`` takes them while
       loopback keeps running. Every interval between fourth beats after the first must be the algorithm's
       286 cycles.
     - 1, 2
     - latency, interval, steady window
   * - ``idle``
     - Configures and runs 10,000 cycles with no snapshot, loopback or ring traffic. Nothing may leave the
       block.
     -
     - steady window
   * - ``quarter``
     - One block every 4 x 286 cycles with a manual set, estimator idle.
     - 1
     - latency, steady window
   * - ``repeat``
     - 12 blocks of subband 9 back to back, each reading the context that the previous one wrote. Then one
       block on each of the fresh subbands 20 and 21, whose first column norms (4424762 and 4828211) leave
       the first Newton estimate of the reciprocal square root next to a rounding step, and three blocks of
       subband 22, whose first stores a column 2 of R with a squared norm just below 2^29.
     - 3
     - latency
   * - ``tags``
     - Random tags with five partial blocks of 1 to 3 beats, each closed by a new tag. ``DROPPED`` is read
       through the ring after every closure.
     - 9
     - latency
   * - ``stalls``
     - Starts from idle, with random gaps on ``snap_valid`` (short, medium and long enough for the engine
       to go idle). Meanwhile ``CAL_ENABLE`` is set with no samples, then exactly one window of samples at
       random spacing must give ``CAL_COUNT`` = 1 and the model's coefficients. This is done twice. The
       loopback samples are full-scale pairs whose products cancel, plus two small samples, so every
       correlation stays below 2^15. The estimator then normalizes without a shift, and an error in any
       bit of any product changes the coefficients.
     - 6
     - latency
   * - ``coef``
     - Four manual sets changing between blocks while updates run. Where a record at an even position is
       followed by another set, that set is written between the record's first and second beat, and the
       block must still use the set of its first beat. The other changes are written after the fourth beat,
       during the update. Four records use a fifth set at odd multiples of 0.5 (0.5+0.5j, 1.5-0.5j and
       -0.5+1.5j), which puts about half of the corrected components on an exact rounding tie, positive and
       negative, and one of them has samples of at most 5 LSB.
     - S4
     - latency
   * - ``ring``
     - Reset values of every register, read-write patterns and unused bits, ``CAL_WINDOW`` limits, writes
       to read-only registers, eight bad addresses, five bad opcodes, ``STATUS`` write-1-to-clear with a
       calibration count and an overrun, reads and writes of every modelled node, frames with hop counts of
       5 and more, runs of 7 and 9 bytes, eight frames at the minimum spacing to several nodes. Then status
       0x04 with ``core_clk`` slowed to 12 ns, where every answer comes too late: a read and a write, each
       with the crossing free, and a write and a read at the minimum spacing, the read finding the crossing
       in use. Every one must be busy, each read must leave with its data bytes as sent, and ``SCRATCH``
       must afterwards hold its old value or one of the written values. Then three blocks at full speed.
     - 8
     - latency
   * - ``reset_core``
     - Core resets before records 3 and 6, the first inside the update in flight and the second after it,
       each with an open block, a frame in flight and a beat held through the reset. Then the crossing
       sweep of core resets. Then four core resets at random points of a calibration, with the loopback
       samples running on. After each, ``CONTROL``, ``STATUS`` and ``MEAS1`` to ``MEAS3`` must read their
       reset values, three windows of samples must leave ``STATUS`` at 0, and a new calibration must give
       the model's coefficients. Last, a read and a write of ``SCRATCH`` during a core reset with
       ``scan_mode`` = 1 must return status 0x01, since the reset then reaches the ring node directly.
     - 5, 7, 9
     - latency
   * - ``reset_ring``
     - Ring resets at random frame edges while 8 blocks run, which must all stay bit-exact. Then the
       crossing sweep of ring resets.
     - 5, 7
     - latency
   * - ``reset_both``
     - Both resets before record 4, inside the update in flight, as in ``reset_core``. Then the crossing
       sweep of both resets, rising together or in either order.
     - 5, 7, 9
     - latency
   * - ``fullscale``
     - Calibration with no snapshot traffic since the reset, which must complete and give the model's
       coefficients. Then full-scale blocks on fresh contexts, coefficients near 2, a weak subband at
       exponent -6 followed by samples near 0.5, and silence down to exponent -32.
     - 4, S1, S2
     - latency

The Covers column names the findings of the Huambo-RBF design review (1 to 12 from the first review, S1
to S5 from the second) that the run covers. Finding 1 is covered by the figures of every run, finding 2
by every run that updates one subband twice, since the next update reads the stored R back.

Figures
~~~~~~~

Every run with an update prints ``FIGURE latency_cycles N``. The workload prints
``FIGURE update_interval_cycles N``, the largest interval between fourth beats after the first. The
workload, idle and quarter runs print ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``, the window
of their steady traffic, for the power measurement.

Crossing sweeps
~~~~~~~~~~~~~~~

A sweep sends a read or a write of ``SCRATCH`` to the block and lets a reset fall at each ``ring_clk``
edge from 3 before to 15 after the edge at which the block samples byte 0, at 8 positions within the
edge (4 for both resets). That covers every cycle of the ring-to-core transfer of both a read (request at
edge 6) and a write (request at edge 9), and every ``core_clk`` cycle of the core side of it. Each reset
lasts exactly the minimum length. The bench then sends a read of ``SCRATCH`` at the first edge that the
interface allows after the reset (edge 1 after ``core_rst_n`` rises, edge 6 after ``ring_rst_n`` rises)
and a write at the minimum spacing after it.

================ ================================================================================
Reset            Expected result of the swept frame and of the read after it
================ ================================================================================
core             the frame returns complete, with status 0x01 exactly when the node sees the core
                 reset (edges 4 after the fall to 3 after the rise) at a frame edge from 6 to 10
                 for a read or 9 to 14 for a write; an aborted read leaves its data bytes as sent;
                 the read after the reset gives the written value when the reset ended before the
                 request, else the reset value 0
ring             the frame returns with as many bytes as left the block up to edge 3 after the
                 fall, complete with status 0 when its status byte left before; a complete or
                 untouched access takes effect as sent, a cut write leaves the old or the new value
both             as for the ring reset, and the read after the resets gives 0
================ ================================================================================

Results on the RTL
------------------

The figures below come from run ``verify_frozen``, the sign-off run ``signoff run
signoff/huambo_rbf.toml --only design,bench,mutants,coverage`` on the frozen RTL, in which Verilator 5.046 built the bench with
``LANES`` = 3 and ran the plusargs above at 1.01725 ns. Every run passed. The CPU time is the one that
Verilator reports for the run, 8.52 s in all against the 40 s that sign-off allows.

============== ================ ================= ======================
Run            ``latency``      ``interval``      CPU time (s)
============== ================ ================= ======================
workload       285              286               0.45
idle           none             none              0.16
quarter        285              none              0.32
repeat         285              none              0.10
tags           285              none              0.10
stalls         285              none              0.18
coef           285              none              0.28
ring           285              none              0.59
reset_core     285              none              2.80
reset_ring     285              none              1.69
reset_both     285              none              1.58
fullscale      285              none              0.27
============== ================ ================= ======================

The same run reported these results for the mutants and coverage:

================== ===================================================================================
Check              Result as printed
================== ===================================================================================
mutants, all       86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
mutants, control   95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
lines              99.673 % (at least 90), 1220 of 1224 covered
branches           99.774 % (at least 90), 883 of 885 covered
================== ===================================================================================

On the build of an earlier run of the same command, the stalls, coef, ring, tags, workload, reset and
fullscale runs also passed with seeds 11 to 13 and random register starts. The sign-off run
``signoff_first`` (Huambo-RBF runs) ran all 24 runs of the bench on the final netlist of the first routed
layout, and every one passed. So did all 24 in ``signoff_clean``, on the layout rebuilt from a clean
checkout.

Mutants and coverage
--------------------

Sign-off draws 30 mutants over all modules and 20 more in the control logic, and a mutant counts as caught
when a run fails or hangs. A mutant that no run catches gets a better test when a port can show it. The
tests for earlier survivors are these:

=============================================== ===========================================================
Mutant                                          Test that catches it
=============================================== ===========================================================
a carry bit of the estimator multiplier         the loopback sequences of ``stalls`` and ``fullscale``,
                                                whose sums the estimator takes without a shift
the tie detection of the input correction       the tie set of ``coef``
the scan bypass of the core reset in the ring   the ring accesses with ``scan_mode`` = 1 in ``reset_core``
the load enable of the ring node's result       the busy answers at 12 ns in ``ring``
bit 22 of entry 5 stuck at 1 in the read of     the last two blocks of subband 22 in ``repeat``. The norm
operand b of lane 2 (``huambo_working_file``)   of column 2 in step 7 reads r02 there, and the set bit
                                                raises the sum past 2^29 and so the block exponent.
bit 11 of ``estimate_4`` row 0 never loaded     the blocks of subbands 20 and 21 in ``repeat``. With the
(``huambo_rsqrt``)                              bit held at 0 the first block changes m_r by one LSB, and
                                                with the bit held at 1 the second does.
=============================================== ===========================================================

The mutants below survive every run, and no input within the interface can show them at a port. Each
argument covers the states that the ports can reach after a reset, since ``scan_out`` is tied low in the
RTL. Note that a mutant that only keeps a clock gate open changes the power and nothing else. The bench
cannot see it, because sign-off does not let the bench reach inside the design, and that includes a
monitor bound to the clock gate cells.

=============================================== ===========================================================
Mutant                                          Why no port shows it
=============================================== ===========================================================
``lane_gate[2]`` stuck at 1, the gate enable    Every lane register loads only under its own enable
of lane 2 (``huambo_engine``)                   (``issue`` or one of ``valid[1]`` to ``valid[3]``), except
                                                the valid pipeline. The gate is open in every cycle in
                                                which one of these enables is high, because an issue opens
                                                it directly and the registered enable follows the valid
                                                pipeline until its last stage has cleared. When the gate is
                                                closed, ``issue`` and the valid pipeline are 0, so the
                                                pipeline loads the zeros that it holds. A gate that never
                                                closes therefore loads the same values, and only the power
                                                changes.
``load_word`` taken as ``active | ~rst``        Outside a reset the word and address registers then load in
(``huambo_sequencer``)                          idle steps too, with the first word and address 1 that the
                                                last active step left in them. In a reset they hold instead.
                                                Nothing issues during a reset or during the status clear
                                                after it, and the first edge after the reset loads them.
``rsq_ready`` loading ``est_rsq_valid`` in a    The result flag of the reciprocal square root is cleared
reset (``huambo_mismatch_estimator``)           on the first reset edge, so from the second edge on both
                                                designs load 0, and the formation stays idle throughout.
                                                Only a core reset of one ``core_clk`` edge would show it.
                                                That needs ``scan_mode`` = 1, which bypasses the
                                                synchronizer, and a pulse far below the minimum reset
                                                length.
bit 3 of ``-shift`` stuck at 0 in the rounding  The shift count is loaded only in the SCALE step of the
of the imaginary part of an estimator           formation, limited to -3 to 32, and after a reset every
coefficient (``huambo_estimator_round``)        ROUND step follows the SCALE step of its own chain. A left
                                                shift is taken only for a count of 0 or below, so
                                                ``-shift`` is 0 to 3 there and its bit 3 is already 0. A
                                                reset sets the measured coefficients to 1.0, so a ROUND
                                                step before the first reset leaves nothing behind.
``write_next`` inverted as the load condition   The register is read only by the status write, in the step
of ``write_exponent`` (``huambo_engine``)       after ``ctx_wr``. The mutant loads it in every step except
                                                the ``ctx_wr`` step, so it writes the new exponent of the
                                                step before. That exponent changes only at EXPSET (step 17)
                                                and at a reset edge, and ``ctx_wr`` comes in step 278. A
                                                reset edge clears ``running``, and the first word of the
                                                schedule carries no ``ctx_wr``, so no ``ctx_wr`` issues in
                                                the step after it. Both designs write the same status word.
``pending_entry[156]`` stuck at 0, the decoded  The RTL no longer has this flop. Lane 2 never writes a
flop of lane 2 for entry 2                      result back to entry 2, and each lane keeps a decoded flop
(``huambo_working_file``)                       only for the entries that the schedule has it write back
                                                (Huambo-RBF specification, working file), 31 of the 78 for
                                                lane 2. Bit 156 of ``pending_entry`` is a constant 0. A
                                                model test decodes every word of the schedule and fails
                                                when a lane writes back an entry for which it has no flop.
                                                The check of the trimmed RTL drew the reset term of the
                                                decoded flops that remain (``rst`` stuck at 1 in ``!rst``),
                                                and ``repeat`` caught it.
bit 7 of ``second_7`` row 0 never loaded        After the first stage every value of a pass depends only on
(``huambo_rsqrt``)                              its normalized argument t (2^22 to 2^24 - 1), except the
                                                rounding of the square root by the shift. A simulation of
                                                the module over all 12,582,912 values of t, with the bit
                                                held at 0 and at 1, changes the correction c of the second
                                                step for 25 and 31 values of t, and m_r and m_q for none.
                                                Those values, at every shift that can carry them (516
                                                arguments), give the same results in both designs. The bit
                                                therefore changes no slot and no estimator result.
=============================================== ===========================================================

An earlier mutants check caught 26 of 30 mutants over all modules and 18 of 20 in the control logic,
and reported the first six survivors above. On commit 45db7da the check drew other mutants and caught 27
of 30 and 17 of 20, and the blocks of subbands 20 to 22 in ``repeat`` were added for two of its
survivors. Applied to the RTL by hand, each fails that run. With those blocks, the check of the CI run on
commit 3b0169d catches 28 of 30 and 18 of 20. Its survivors are the gate enable of lane 2, bit 3 of
``-shift``, ``pending_entry[156]`` and bit 7 of ``second_7`` row 0, all in the table above. On the RTL
whose lanes keep decoded flops only for the entries that they write, the check catches 28 of 30 and 19 of
20 (93.333 and 95 %), and its survivors are the gate enable of lane 2, the load of ``rsq_ready`` in a
reset and bit 7 of ``second_7`` row 0. The same run covers 1281 of 1285 lines and 917 of 919 branches.
The arguments rest on the RTL as read. Only the argument for ``pending_entry[156]`` has a formal proof
kept with the project (Formal check of the working file, below).

Two branches are not reached. The saturation of the square-root output (``huambo_rsqrt``) needs an
argument of 2^34 or more, and the estimator issues at most 2^31 while the schedule keeps every norm below
4. The rounding of a lane result that carries into 4.0 (``huambo_lane``) needs a written value within
2^-16 of 4, which the bounds of the Huambo-RBF algorithm keep away. No coverage exclusion is used.

Formal check of the working file
--------------------------------

``make formal-trim`` proves that the working file, with its decoded flops and stored parts trimmed to what the
schedule can set, gives the same outputs as the untrimmed working file in every cycle after a reset. A
SymbiYosys miter drives both with the write and read addresses that the schedule ROM holds for each
lane and with the loads that the engine forms, and k-induction closes at depth 2. The same run checks
that a package with one needed bit cleared, and loads left free, both fail. It takes about 50 minutes and
is not part of CI. Its assumptions and results are given in Working-file trim proof.

Engine at every lane count
--------------------------

``make engine-test`` (part of ``make ci``, about a minute and a half from an empty build) runs the engine alone in Verilator against
the cycle model of ``model/engine.py``, comparing every working-file entry in every step, every output and
every estimator result:

* the schedule of 3 lanes, 8 updates of random blocks
* the schedules of 4 and 5 lanes, each generated with its package, 8 updates, the first two of one
  subband with one strong chain (chain 3 alone near full scale, then small samples on chains 0 to 2)
* two random ROMs at 3 lanes that issue the reciprocal square root and the exponent unit from any lane
* the schedule of 3 lanes with a reciprocal square root slot over 1, and with a shift source from 4 to 7,
  each of which elaboration must refuse

``model/tests/test_schedule.py`` checks the sequencer's unstored bits and the engine's select lanes
against the ROMs of 3, 4 and 5 lanes, and fails when the three-lane lists are written into the RTL in
their place. The bench itself runs only at the default ``LANES`` of 3.

Context clear cases (release 1.3)
---------------------------------

Release 1.3 adds the context clear (``CTX_CLEAR`` at 0x44, Huambo-RBF interface, Context clear). The
bench of release 1.2 stays as it is, and ``make eco-sources`` builds the bench of release 1.3 in
``build/eco/ctx_clear/src/tb/``. There ``eco/ctx_clear/tb.patch`` instantiates the module
``huambo_tb_ctx_clear`` (``eco/ctx_clear/tb/huambo_tb_ctx_clear.sv``) in ``huambo_rbf_tb`` and calls it
after the cases of every run, before the run's end checks. The clear cases run only with ``+clear=1``.
The bench may have no more than twelve runs, so the release 1.3 configuration adds ``+clear=1`` to seven
of the twelve, which gives them new names (``test=ring,clear=1``). Their release 1.2 cases and checks
run first and unchanged. The workload, idle, quarter, stalls and fullscale runs are the same in both
releases, so the activity for power and the bench figures do not move.

Every check of the bench stays on during the clear cases: every eigenvector beat, also of the subbands
that no clear touches, the latency, ``snap_ready``, the ring forwarding and the counters at the end. Each
clear case also checks the status and data bytes of every frame that it sends, and the first beat of the
update that shows the clear.

Clear cases by run
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Clear cases
   * - ``ring``
     - A read of ``CTX_CLEAR`` must give 0x00000000 with status 0x00, and 0x38, 0x3C and 0x40 must still
       answer 0x02. Two clears of subband 0, which was never written, then two updates of it. Six subbands
       are primed, and one of them is cleared by seven writes in eight frames at the minimum spacing while
       another subband updates. The eighth frame is a read of ``CTX_CLEAR`` whose data bytes name the
       primed subband 0xA5, which must not be cleared. Then clears of the other three primed subbands
       and of 0xFF in one batch with reads of ``DROPPED`` and ``STATUS``, and with a write of 0xA5 to
       ``SCRATCH`` just before a read of ``CTX_CLEAR``. The ring crossing keeps the data of the last write
       for a read, so that read would clear 0xA5 in a block whose reads of 0x44 clear. Bits 31 to 8 of
       every clear carry other values, 0xA5 among them.
   * - ``repeat``
     - The clear edge of a primed subband is placed from 4 edges before to 3 edges after the context read
       of its next update, and from 3 before to 3 after the context write, 15 points on 15 fresh subbands.
       An update of another subband and the next update of the cleared one follow. The bench tells from
       the first beat which context the update read, and that must be the one that the interface gives
       for the clear edge. The next update must be the model's for that history, and the sweep must change
       from the cleared context to the old one exactly once.
   * - ``coef``
     - The clear edge of one subband is placed from 2 edges before to 2 after the context read and the
       context write of another subband's update (10 points). The other update stays bit-exact, and the
       next update of the cleared subband starts from the cleared context.
   * - ``tags``
     - The clear edge is placed from 2 before to 2 after a context write, at which a new tag also closes a
       block of one beat and the estimator drops a loopback sample as an overrun (5 points). ``UPDATES``,
       ``DROPPED`` and ``STATUS`` must read as without the clear.
   * - ``reset_core``
     - Seven core resets, each followed by a clear in the first frame that reaches the block after the
       reset and a second clear whose nominal clear edge falls from 4 edges before to 2 after the first
       edge at which ``snap_ready`` is high, so that its edge 0 falls from 6 edges before that edge to the
       edge itself, around the end of the status clear. ``snap_ready`` must rise at the same edge as after a
       core reset without clears (260 ``core_clk`` edges after the port rises), and both clears must
       answer 0x00. Then 23 core resets falling at ``ring_clk`` edges -3 to 15 of a clear frame (and again
       at 8 to 11), each followed by a clear at the first edge that the interface allows and a read of
       ``CTX_CLEAR``. Last, all 256 subbands are primed and two core resets follow. During each status
       clear three clears arrive at the fastest frame rate, with clear edges from 80 to 250 edges after
       the port rises, and then every subband is updated once. Each of these updates must start from an
       invalid context, so a clear that took a cycle of the status clear and left one address unwritten
       fails here, whatever order the status clear follows.
   * - ``reset_ring``
     - 19 ring resets falling at ``ring_clk`` edges -3 to 15 of a clear of a primed subband. The cut frame
       must come back as the interface gives it. Where it was cut, the next update of that subband may
       read either context, and the update after it must follow the one seen. Where it left complete, the
       clear must have taken effect. A clear of a second primed subband is sent at edge 6 after the reset
       rises, and the next update of that subband must start from the cleared context.
   * - ``reset_both``
     - 19 resets of both ports in the middle of a clear, rising together or in either order, as in
       ``reset_core``.

Each reset lasts the minimum length, and it falls at a random point of its ``ring_clk`` period.

Timing of a clear
~~~~~~~~~~~~~~~~~

The bench places a clear by the rule of the interface. It finds the first ``core_clk`` edge after
``ring_clk`` edge 9 of the frame, and the register file carries out the write three edges later (edge 0).
The nominal clear edge is edge 2, or edge 3 when the engine reads or writes a context at edge 2. The
context read of an update falls 7 edges after the edge that takes its fourth beat, and the context write
285 edges after it. The interface also allows a first synchronizer stage that resolves late, one edge
more. The bench allows it only where a ``core_clk`` edge lies within 20 ps of ``ring_clk`` edge 9,
because elsewhere a simulation without delays resolves on the first edge. A clear that is always one edge
late therefore fails the ``repeat`` run at the point one edge before the context read.

Vectors
~~~~~~~

The model of release 1.3 writes the vectors of the clear cases into ``tests/cases/ctx_clear/RUN/``, one
folder for each run with ``+clear=1``. The model exists only in the patched copy, so you regenerate them
with ``python3 -m model.ctx_clear_vectors`` in ``build/eco/ctx_clear/src`` after ``make eco-sources``. The
seeds are fixed. ``make eco-model-test`` runs the model's tests in the patched copy, and one of them fails
when the vectors in ``tests/cases/ctx_clear/`` differ from the generator's. Each record holds a block and
both pairs of beats that it can give, one for an update that read the old context and one for an update
that read the cleared context. The bench takes the records in order and checks that each has the role
that the case expects. The README of that folder gives the format.

Results
~~~~~~~

Run ``ctx_clear_bench`` (Huambo-RBF runs, Context clear cases of the release 1.3 bench) is the record of
these cases. In it ``signoff run signoff/huambo_rbf-ctx_clear.toml --only
lock,design,bench,coverage,mutants`` passed every check on the patched RTL. With the primed status clear
case added to ``reset_core``, ``--only lock,design,bench`` passed again, and all twelve runs took 6.46 s
of CPU time against the 40 s that sign-off allows. The coverage and mutant figures below are from the
bench before that case.

================== ===================================================================================
Check              Result as printed
================== ===================================================================================
bench              16 of 16 items passed, every run ``BENCH PASS``, latency 285, interval 286
mutants, all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
mutants, control   95 % (at least 70), 19 of 20 caught (10 others proved equivalent)
lines              99.691 % (at least 90), 1292 of 1296 covered
branches           99.784 % (at least 90), 922 of 924 covered
================== ===================================================================================

The four survivors are those of release 1.2 in the table of Mutants and coverage: the gate enable of lane
2, bit 3 of ``-shift``, the load of ``rsq_ready`` in a reset and bit 7 of ``second_7`` row 0. The
uncovered branches are the two of release 1.2. Every line and branch of the clear is covered.

The same bench was run on release 1.2's RTL, and with faults planted in the patched RTL. On release 1.2 all
seven runs with ``+clear=1`` fail, and each clear case fails in its own right:

=========================================== =================================================================
Case on release 1.2                         Check that fails (besides status 0x02 of every clear)
=========================================== =================================================================
read of ``CTX_CLEAR``                       status 0x02 and the data bytes as sent (0x5EC71E55), not
                                            0x00000000
clear of subband 0, never written           none besides the status; the updates are equal
seven clears of one subband, minimum        the next update of the cleared subband (2 beats), the read of
spacing                                     ``CTX_CLEAR`` in the batch
clears of several subbands, minimum         the next update of each of the four cleared subbands (8 beats)
spacing
``repeat``, clear edge 4 to 1 before the    the update read the old context where only the cleared one is
context read                                allowed, and the next update differs from the model
``repeat``, clear edge at or after the      the next update differs from the model, because the clear never
context read, and around the write          took effect (11 points)
``repeat``, the whole sweep                 the history switches 0 times, not once
``coef``, 10 points                         the next update of the cleared subband (2 beats each)
``tags``, 5 points                          the next update of the cleared subband (2 beats each)
``reset_core``, clears during and after     none besides the status of both clears and the read of
the status clear (7 resets)                 ``CTX_CLEAR``
``reset_core``, 23 resets in a clear        the clear after the reset and the read after it (status and
                                            data); the swept clear answers 0x02 where 0x00 is expected
                                            (11 points)
``reset_core``, primed status clear (2       none besides the status of the six clears; every subband
resets)                                     starts cleared in both releases
``reset_ring``, 19 resets in a clear        the clear after the reset, whose next update differs from the
                                            model, and the read after it; a swept clear that left complete
                                            answers 0x02 (5 points)
``reset_both``, 19 resets in a clear        the clear after the resets and the read after it (status and
                                            data)
=========================================== =================================================================

The clear of a subband that was never written, and the clears after a core reset, give the same updates
in both releases, because the update starts from an invalid context either way. On release 1.2 these
cases fail only on the status of the write (0x02) and on the read of ``CTX_CLEAR``. The core reset cases
can end either way by the reset rules, and their clear at the first allowed edge fails on release 1.2 the
same way. The ring reset cases fail on release 1.2 in their clear after the reset, which also shows in the
next update.

The fault that the change request names, a context write that revives a cleared context
(``writing & clear_kill`` dropped from the status write data), fails ``test=repeat,clear=1`` at the 7
points whose clear edge falls from the context read to one edge before the write. Its first line is
``clear 0 edges from the context read, next update after one that read the old context: update of subband
229 (fourth beat at edge 17086) differs from the model``. Three more faults planted in the patched RTL
fail as well: every clear one edge late (``repeat``, at the point one edge before the context read), a
read of ``CTX_CLEAR`` that also clears (``ring``, on the next update of subband 0xA5), and a subband
compare dropped from ``clear_hit``, so that a clear during the update of another subband leaves that
update's context invalid (``tags``, ``coef`` and ``ring``). The first two of these passed the clear cases
as first written. So did a clear that takes a cycle of the status clear (``~clearing`` dropped from
``clear_next`` and from the load of ``clear_pending``), whose write replaces one write of the sweep. The
primed case of ``reset_core`` fails it, and names the six subbands that kept their context, one for each
clear.

Not checked
~~~~~~~~~~~

* A clear whose ``ring_clk`` edge 9 lies within 20 ps of a ``core_clk`` edge, where either outcome is
  accepted.
* A clear in the first 76 cycles of the status clear, with every subband primed. Such a clear needs a
  frame that starts before the core reset ends, and the primed case sends its first frame at the first
  ``ring_clk`` edge after the rise.
* The clear cases on netlists. ``gatesim`` runs them on the ECO's synthesized and final netlists, and
  its result belongs to the ECO's sign-off run.

What the bench does not check
-----------------------------

* ``eig_data`` and ``eig_tag`` while ``eig_valid`` is low, since they have no meaning then.
* ``scan_out``, which the RTL ties low and the flow connects to the scan chains.
* Status 0x04 (busy) near its limit of about 740 MHz. The ``ring`` run checks it only with ``core_clk``
  at 12 ns, where every answer is late, so the frequency at which busy starts is not measured.
* A synchronizer stage that resolves late. The simulation has no metastability, so every reset takes
  effect exactly at edge 4.
* The rate of ``snap_ready`` beyond the three low cycles after a beat. The table of the fastest block is
  not enforced, only the fixed interval between updates.
* Scan mode beyond the reset bypass. ``scan_mode`` is set only while ``core_rst_n`` is low and settled,
  and ``scan_en`` stays 0 in every run.
