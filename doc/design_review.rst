Design review
=============

The plan was reviewed against the requirements before design work started, and again by a second reading of
the plan. Each row below is a failing case that the reviews could show, with the fix that went into the
specification and the bench run or flow run that covers it. Run names are those of the testbench
(Huambo-RBF verification plan). The status column gives the state at the last landing. Bench results come from
``signoff run --only design,bench,mutants,coverage`` on the committed RTL, layout results from the
sign-off run ``signoff_clean``, which rebuilt the layout from a clean checkout (Huambo-RBF runs).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Two reciprocal-square-root passes per reflector at 20 cycles each make an update 460 to 480 cycles,
       over the 393-cycle interval and the 400-cycle latency.
     - high
     - A pipelined reciprocal square root with a 12-cycle pass, the second pass overlapped with the dot
       products, the next column applied first. The schedule table gives the real figures.
     - Schedule table (Huambo-RBF algorithm); ``workload`` prints ``update_interval_cycles``, every run
       prints ``latency_cycles``; placed timing of the reciprocal square root at SS.
     - schedule and bench met (latency 285, interval 286); sign-off setup misses by 120.9 ps on the
       working-file to lane paths (run ``signoff_clean``)
   * - 2
     - R has 10 entries, four 64-bit banks hold 8 complex words, so a reflector with complex diagonals
       leaves two entries without storage.
     - high
     - The R reflectors use the real, non-negative pivot A[k][k] and negate row k, so every diagonal is
       real and non-negative. Bank R0 holds the four diagonals.
     - Model assertion on every diagonal; memory map in the specification; every bit-exact run reads the
       stored R back through the next update of the subband.
     - passes
   * - 3
     - Beats aligned at intake to the old exponent, and a status read by the input stage colliding with
       the engine's, give three snapshot rows off by a factor of two for one subband twice in a row.
     - high
     - The intake keeps corrected, unshifted beats. Only the engine reads the context, and it shifts the
       snapshot rows after choosing the new exponent.
     - ``repeat``
     - passes
   * - 4
     - Lanes that saturate to Q1.15 before renormalizing clip r00 of a full-scale first update by 3 dB.
     - high
     - The exponent is chosen from the stacked column norms before the first reflector, working words
       carry two guard bits, and results saturate only at write-back to the context.
     - ``fullscale``; model against the floating-point reference
     - passes
   * - 5
     - Gate enables that reset to closed keep gated flops out of their synchronous reset.
     - high
     - Every gate enable register resets to open, and every coarse gate is forced open during reset.
     - ``reset_core``, ``reset_ring``, ``reset_both``; gate-level runs from random and all-ones starts;
       the four-state simulation
     - passes: bench, four-state on the RTL and the final netlist, and all 24 gate-level runs of
       ``signoff_clean``
   * - 6
     - A gate opened by the sequencer cannot anticipate ``snap_valid``, so the first beat after idle is
       lost and latency depends on arrival.
     - high
     - Ungated boundary registers and ``snap_ready``, input and estimator gates opened from registered
       valids, one beat every four cycles, a fixed correction step for the fourth beat.
     - ``stalls``; ``bench_min_latency_cycles`` equal to ``bench_max_latency_cycles``
     - passes
   * - 7
     - A reset of one domain leaves the other side of a handshake set, so an access repeats or a phantom
       write lands after the reset.
     - high
     - Each reset is synchronized into the other domain and clears that side of the crossing; an aborted
       access returns an error status.
     - ``reset_core``, ``reset_ring``, ``reset_both``
     - passes
   * - 8
     - A target node that does not decrement the hop count lets every later node execute the frame.
     - high
     - Every node decrements; only a received count of 0 executes.
     - ``ring``
     - passes
   * - 9
     - Framing by count never recovers from a partial block.
     - medium
     - A tag change closes and drops a partial block, counted in ``DROPPED``; a core reset drops it too.
     - ``tags``
     - passes
   * - 10
     - An ungated reciprocal square root and reset-first registers leave about 13% of flops ungated.
     - medium
     - Coarse gate on the reciprocal square root, enable-outermost coding, the ungated registers listed.
     - Gated-flop count on the synthesized and final netlists; idle power ratio
     - passes: 99.22% gated on the final layout, idle power 14.16% of full load
   * - 11
     - With ``scan_en`` held at 1, OpenSTA passes no edge through the ICGs, so shift hold on gated flops is
       never repaired by the flow.
     - medium
     - The flow's SDC leaves ``scan_en`` and ``scan_mode`` free; only the sign-off modes set them.
     - ``signoff`` timing in ``shift`` at FF; scan shift simulation
     - shift timed in ``signoff_clean``: every scan flop clocked, setup met; hold misses on scan-shift
       paths after the ECO (open in the sign-off pending list)
   * - 12
     - SRAM control pins at the far end of the macro edge, behind a blockage, make the SRAM clock late and
       leave no room for hold buffers.
     - medium
     - Macros flipped in Y, soft channel blockages, capture registers and hold buffers at the channel
       mouths, SRAM clock one level above the leaves.
     - Placement and clock-tree runs in runs/; floorplan check of macro orientation;
       ``scripts/clock_figures.tcl`` on the final layout
     - partly: the SRAM gates hang on their own early clock root (run ``cts_split_roots``), but on the
       globally routed layout the SRAM clocks arrive at 318 to 397 ps against the registers' mean of
       368 ps at SS, so not all of them are early; hold at the SRAM inputs is left to repair

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A weak subband (R near full scale at exponent -6) followed by a strong block: snapshots shifted to
       the old exponent overflow the guard bits before the new exponent is chosen.
     - high
     - The snapshot rows are loaded unshifted. The exponent unit takes the column norms of R and of the
       snapshot rows separately, picks the new exponent from both, and only then are both parts shifted.
     - ``fullscale``
     - passes
   * - S2
     - Calibration with no snapshot traffic never gets its reciprocal square root, because only the
       sequencer opens that unit's gate.
     - high
     - A pending estimator request opens the reciprocal-square-root gate, and the estimator's gate stays
       open from the end of its window until the coefficients are stored.
     - ``fullscale`` (calibration alone)
     - passes
   * - S3
     - In shift-mode sign-off the gates' test enable at 1 stops the clock at every ICG, so gated flops get
       no shift check.
     - medium
     - The shift sign-off constraints time the flops behind the gates, and a missing clock on a scan flop
       fails sign-off.
     - ``signoff`` timing in ``shift``
     - shift timed in ``signoff_clean`` with the gated flops clocked; setup met, hold misses open
   * - S4
     - Beats 1 to 3 corrected with one coefficient set and beat 4 with another when the estimator updates
       in between.
     - medium
     - Coefficients are taken when a block's first beat is accepted and held until its fourth beat is
       corrected.
     - ``coef``
     - passes
   * - S5
     - Clock slew checked only at TT passes violations at SS.
     - medium
     - The tree is built against the slew limit at SS, and every clock-tree pin is measured at SS, TT and
       FF in both modes on the final layout.
     - Clock slew script in ``make signoff`` (after routing)
     - open: the tree builder takes no slew target (``configure_cts_characterization -max_slew``
       changed nothing), and on the final layout the tree with its long wires buffered still has
       77 pins over 60 ps at TT (worst 76.1 ps, SS 99.2 ps), in the sign-off pending list

Review of the working-file and sequencer copies
-----------------------------------------------

The copies of the working file's read selects, its per-entry pending flops and the copies of the
sequencer's running flop change the structure of two units after RTL freeze. They were read against the
requirements and the specification in a reading independent of the change, which looked for failing
cases only. The reading compared the old and new modules cycle by cycle in a Verilator harness over
2,000,000 random cycles (resets of one cycle and in mid-traffic, addresses 0 to 127, two lanes writing one
entry, reads of an entry being written) with no mismatch, and a planted fault in the harness was caught at
cycle 4. A formal miter of the sequencer proved every output equal after a reset of two cycles (abc pdr).
For the working file the induction step passed at depth 3, but the base case did not finish at step 2, so
that part rests on the simulation. Neither harness is kept with the project.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - The 234 per-entry pending flops and the eight running copies are clocked in every cycle, which
       adds their clock power to idle, where the ratio stood 0.027 mW under its limit.
     - medium
     - The pending flops load only in reset and while a result arrives or is held, behind three clock
       gates. The running copies stay ungated, as the running flop was.
     - Own power check (``power_ratio``) on the final layout
     - see the README's targets table
   * - C2
     - Synthesis merges the running flop into one of its copies, so that copy drives its part of the
       issue word and all of the running flop's other loads.
     - low
     - None in the RTL. The ECO's second round on the routed layout sized the enables' last inverter,
       and the enables meet setup (Huambo-RBF runs, Two-round ECO on the routed layout of signoff_trim).
       A kept copy of the running flop would separate the loads before layout.
     - Sign-off timing of the enables behind ``running``
     - met in run ``signoff_eco2``

Review of the sequencer's address lookahead
-------------------------------------------

The sequencer now loads the operand addresses of the next word from a flop that a second copy of the
schedule ROM fills one step ahead, so that the working file's select decode starts at a flop. This
changes the sequencer's structure after RTL freeze and was read the same way, independently of the
change and for failing cases only. A Yosys miter of the old and new sequencer (``LANES`` = 3), with reset
asserted in the first step and every register the two share starting equal, proved every output equal
in every later step: the base case for 25 steps and the induction step at length 1, with the invariants
that the new flops hold the address fields of the ROM word at the address in force and that the old
``word[108]`` is zero. A copy with the restart word read from step 2 instead of step 1 failed the base
case within 4 steps. A Verilator harness compared both modules over 6,000,000 random cycles (three
densities of ``blk_valid``, ``clearing`` a sixteenth of the time, one-cycle resets) with no mismatch from
the second cycle on. Neither harness is kept with the project.

The reading covered the first form of the change, which left only ``word[108]`` unstored. The list of
unstored word bits grew afterwards to the seven that no schedule word sets, which the model test
``test_unstored_word_bits_never_set`` checks against the ROM; that part was not in the miter.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C3
     - After a single reset cycle with ``blk_valid`` high, or with ``running`` high at power-up, the
       address keeps counting instead of returning to 1. The old sequencer behaves the same, so this is
       not caused by the change.
     - low
     - None needed. The internal reset lasts at least 32 ``core_clk`` cycles (Huambo-RBF interface,
       section Resets, Minimum lengths), and the input stage clears ``blk_valid`` in reset, so the address
       is 1 from the second reset cycle on.
     - Bench reset runs (``reset_core``, ``reset_both``)
     - closed

Review of the working-file gate and the unit gate roots
-------------------------------------------------------

A clock gate now stands ahead of every register of the working file, with the enable ``file_enable``,
and the flow was changed to place each unit gate (a gate on a clock port that drives other gates) at
the clock entry, with one clone for its gates and one for its registers and a tree of its own behind
each clone. Both were read independently of the change, for failing cases only. After the faults below
the release keeps the working file's gate and clones every coarse gate at its unit's centre.

The claim that the gate stops only registers that would hold their value is proven by
``make formal`` (Working file clock gate proof): with the gate open and every
input free, no register of the file changes after a cycle with ``file_enable`` low, once a reset has been
sampled. k-induction at depth 3 passes in 36 s and ABC's PDR in 7 min 54 s, and a copy without
``(|pending_valid)`` in the enable fails at step 4 (``make formal-fault``). A Yosys equivalence check of
the file before the change against the new file with its gate open proved all 24,579 equivalence points
(``equiv_simple -seq 2``, 2 min 47 s), so the per-lane read matches, now one array, behave as before.
That check needs the old source and is not kept with the project. The gate's test enable is
``scan_en``, so it is open in the ``shift`` mode like every other gate, and its enable is in the
``core_clk`` domain. No fault was found there.

The enables were timed at SS on the clock tree stage of run ``clean_chain_ends``, whose netlist has no
working-file gate yet, with the placement estimate. Each unit gate was moved to the middle of the south
edge, behind a root buffer of its own there, as the flow change builds it, and its enable was not
buffered again. The gate's clock then arrives at 77 ps at the latest instead of 253 to 283 ps, while the
registers that launch the enables and the terms of ``file_enable`` are clocked at 333 to 386 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - With the unit gates at the clock entry, their enables lose the 175 to 205 ps by which the gates'
       clocks used to trail the clock entry. Moved there on the tree stage of run ``clean_chain_ends``,
       the lane 0 gate misses setup by 218.9 ps (+22.5 ps in place), on the step-0 ``issue`` term from
       ``g_running[7].running_copy`` through the block start. The output-stage gate misses by 178.4 ps
       (+314.6 ps), the estimator gate by 65.0 ps (+177.4 ps), and the gates of lanes 1 and 2 by 63.1
       and 3.7 ps (+245.8 and +183.4 ps), all on their ``rst`` term from
       ``u_core_reset.distribution``. The input-stage and reciprocal-square-root gates keep 28.5 and
       169.2 ps.
     - high
     - No coarse gate stands at the clock entry. Trees of their own behind clones at the centre of
       each unit cost the enables 330 to 515 ps and raised the insertion delay to 527 ps, so the
       release clones the coarse gates at their units' centres as before (commit ab3bce7,
       Huambo-RBF runs, Clock roots behind the unit gates).
     - Setup at SS of every clock gate's ``ENA`` pin at the tree stage and in sign-off
     - closed
   * - G2
     - ``file_enable`` cannot settle at the clock entry. Its ``load_address`` term is the sequencer's
       ``load_word``, which leaves its OR3 at 964.8 ps at SS on the same tree stage (launched by
       ``g_running[7].running_copy`` at 333.6 ps, then a NAND, a NOR that drives 26 loads and a
       buffer). A gate at the entry needs its enable by 991.4 ps, as the lane 0 gate there shows (clock
       at 62.2 ps on the capture side, 30 ps of uncertainty, 58.0 ps of setup), which leaves 26.6 ps
       for the OR of 28 terms and the 90 um from that OR3 to the entry. The same net meets the fine gates of the sequencer's word
       by 73.6 ps only because their clock arrives at 282.5 ps. The comment in the RTL, which gives the
       enable about 600 ps, does not hold, and the architecture asks for an enable register beside each
       coarse gate, set one cycle ahead.
     - high
     - The enable takes ``busy``, the OR of the engine's running and block-offer registers, in place
       of the sequencer's load enable, which it covers (commit b750587). The proof assumes that the
       selects and the block load come only while busy, as the engine wires them.
     - ``make formal`` with the registered enable; setup at SS of the gate's ``ENA`` pin
     - closed
   * - G3
     - The tree stage cannot start with the flow change. It hands the lane gates' nets to
       ``clock_tree_synthesis -clk_nets`` by name (``u_engine.g_lane\[0\].lane_clk``), Tcl wraps such
       a list element in braces, and the tree builder then finds no net. The tree stage with the flow
       change, run on the stitched placement of ``clean_chain_ends``, stops with
       ``[ERROR CTS-0056] Error when finding -clk_nets in DB.``, and ``cts::set_clock_nets`` returns 1
       for ``u_engine.rsq_clk {u_engine.g_lane\[0\].lane_clk}`` and 0 for the same names joined into
       one string.
     - high
     - The tree below each unit gate clone gets a new net with a plain name
       (``clknet_root_unit_N``).
     - ``make cts`` on a netlist with the lane gates
     - closed
   * - G4
     - The change contradicts the specification. Its section Clocking places each coarse gate at the
       centre of the cells that it feeds, clones every gate down to 16 registers or 4 gates and gives
       each clock port three roots, while the flow change keeps the unit gates whole at the clock
       entry. The lists of coarse gates there and in Huambo-RBF peripheral units, section Clock gating,
       leave out the working file, whose gate has no enable register although that section makes every
       gate enable a register or ``rst``.
     - low
     - The specification's section Clocking describes the unit gates and roots as the flow builds
       them, and the peripheral units' section Clock gating lists the working-file gate with its
       enable.
     - Reading of the specification against ``flow/cts.tcl`` and ``flow/gate_split.tcl``
     - closed

Review of the working-file trim
-------------------------------

The working file now keeps a decoded write flop only for the entries that each lane writes back, 80 of
234 at ``LANES`` = 3, and stores only the parts of an entry that a lane or a load can set. This changes a
unit after RTL freeze, so it was read the same way, independently of the change and for failing cases
only.

The written entries were decoded again from every word of ``huambo_schedule_rom`` (issue, ``wb`` and
``dst`` of each lane) and agree with ``WRITTEN_ENTRIES`` bit for bit, 24, 25 and 31 entries. Every
diagonal and every entry above the diagonal of A (3 to 6, 8 to 10, 13, 14 and 18) is written by some
lane, so all of their parts are stored. The parts that are not stored are the imaginary part of entry 2,
A below the diagonal (7, 11, 12, 15, 16 and 17) and entries 70 to 79. The engine loads 0 into the first
two, at every block and context load, and no source sets the third. No address field of any word names
7, 11, 12, 15, 16, 17 or 70 to 79, and entry 2 is first read in step 14, after the block load in step 0.

A SymbiYosys miter of the trimmed and the untrimmed working file then proved them equal under the
schedule (``make formal-trim``, described in Working-file trim proof). Its inputs are limited to the
addresses that the ROM holds for each lane and to the engine's loads, and it compares every output and
every register that both files keep in every cycle after a reset. The base case and the induction step
passed at depth 2 on smtbmc with Yices. With the highest written entry of lane 2 (68) cleared in the
package, a bounded run failed in step 2, and with the loads left free it failed in step 1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - None found. A write back from a lane without its decoded flop, or a load into a part that is not
       stored, would lose the value. The schedule has no such write back, and the loads set only zeros
       in those parts.
     - none
     - None needed.
     - ``make formal-trim`` (proof, a cleared bit and free loads); ``test_written_entries`` in
       ``make model-test``
     - proved; the bad inputs fail
   * - T2
     - ``make fourstate`` stops before it simulates, because Icarus Verilog 13.0 cannot build the RTL.
       The package adds a packed array parameter (``WRITTEN_ENTRIES``), and the working file now drives
       the 33 parts of ``storage`` that it does not store with constants beside the flops of the other
       parts, which Icarus rejects. The RTL before the trim already failed in ``huambo_rsqrt`` and in
       the working file's read of ``pending_entry``, so the check was not lost by this change.
     - low
     - None in the trim. The check of the synthesized and final netlists, which sign-off runs, is not
       affected.
     - ``make fourstate``
     - open

Context clear change request (release 1.3)
------------------------------------------

The change request for release 1.3, a per-subband context clear added as an ECO on release 1.2's layout,
was read against release 1.2's bench, RTL and the sign-off rules before it was accepted, and five faults
were fixed in the request (C1 to C5). The patched specification, interface document and RTL were then
read against the request and the interface document by a reviewer with no part in them, working cases
through the RTL by hand and in simulation. That reading found the two faults R1 and R2 and none in the
function itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - With the register at 0x38, release 1.2's ring run, which writes 0x38 and expects status 0x02,
       clears subband 255 and gets status 0x00, so the unchanged run fails.
     - high
     - ``CTX_CLEAR`` at 0x44. 0x38, 0x3C and 0x40 stay unmapped.
     - ``ring`` run unchanged on the patched RTL and the ECO netlist; read and write of 0x44 in the
       clear's cases
     - passed in run ``release13_build``
   * - C2
     - The bench already has the twelve runs that the design check allows, so new runs would fail
       ``design``, and an extra bench is never judged by ``bench``, ``gatesim`` or a release.
     - high
     - The clear's cases join existing runs under new run names, with release 1.2's cases unchanged.
     - ``bench`` and ``gatesim`` under the ECO's configuration, at a release too
     - passed in run ``release13_build``
   * - C3
     - The command's ``cells_added`` counts hold and repair buffers too, so a bound of 400 meant for
       logic would fail on buffers alone.
     - medium
     - Goals of 0 moved and removed cells and at most 1,000 added cells; the 400-cell bound on logic and
       scan cells is the project's own count.
     - Goals of the ECO's configuration; ``eco/ctx_clear/count_cells.tcl``
     - passed in run ``release13_build``
   * - C4
     - The status SRAM is written in every cycle of the status clear after a core reset, so a clear in
       that sweep could not get an SRAM cycle without a stale context, a longer sweep or a busy answer.
     - high
     - A clear during the sweep takes no SRAM cycle, because the sweep leaves every context invalid.
     - Run ``ctx_clear_bench`` (``reset_core``, clears during the sweep with all 256 subbands primed and
       in the first cycle after it)
     - passed in run ``release13_build``
   * - C5
     - A clear cut by a reset may end either way, and release 1.2 gives one allowed outcome, so a reset
       case cannot fail on release 1.2 as a whole.
     - medium
     - Such a case checks the allowed outcomes, then clears in the first frame allowed after the reset
       and checks the next update, which fails on release 1.2.
     - Run ``ctx_clear_bench`` (reset cases of ``reset_core``, ``reset_ring`` and ``reset_both``, each
       seen failing on release 1.2's RTL)
     - passed in run ``release13_build``
   * - R1
     - A clear that the register file carries out in the last cycle of the status clear was kept
       pending and took an SRAM cycle two edges later, where the interface document says that no SRAM
       cycle is taken.
     - low
     - The pending clear is dropped for a request taken in any cycle of the status clear, the last
       included (``clear_pending`` loads only while ``clearing`` is low).
     - Bench case of a clear in the last cycles of the sweep; the reviewer's own simulation
     - fixed in the RTL patch
   * - R2
     - The section When configuration is taken says that every write takes effect at the end of the
       cycle in which the register file carries it out, which for ``CTX_CLEAR`` contradicts the Context
       clear section (the clear edge is two or three edges later). A test written from the first rule
       fails for a clear carried out one or two edges before a context read.
     - low
     - The section names ``CTX_CLEAR`` as the exception and points to its clear edge.
     - Bench sweep of the clear across the context read
     - fixed in the interface document
