Context clear ECO on release 1.2
================================

Release 1.3 adds the context clear (Huambo-RBF interface, Context clear) to release 1.2's routed layout
as a gate-level ECO. The patched RTL (``eco/ctx_clear/rtl.patch``) is synthesized with the release's
synthesis script for the equivalence check, and ``eco/ctx_clear/insert.tcl`` adds the same function as
new cells to ``build/flow/9_eco.odb``, the layout that release 1.2's final stage reads. The release's
ECO rounds, final stage and views then run on the result in ``build/eco/ctx_clear/flow/``.

Trials before the release run
-----------------------------

The trials below ran on release 1.2's layout as ``make`` rebuilt it from commit 8a7e8b3 (run
``release_rebuild2``). Their build folder and logs were lost when the machine restarted, so the lines
below are the figures that were noted while they ran, not copies of their logs.

===================================== ========================================================================
Trial                                 Result
===================================== ========================================================================
patched synthesis                     83,258 cells and 10,749 flops, 165 cells and 3 flops more than
                                      release 1.2's 83,093 cells
equivalence of the unrouted insert    failed: 2,223 registers unpaired. Yosys numbers the clock gates and
against the patched synthesis         some flops that it creates, and the resynthesis numbered them
                                      otherwise, while the layout keeps release 1.2's numbers
same, with ``keep_names.py``          the new registers still differed: the clear's flops took their reset
                                      from the reset distribution register alone, where synthesis merges
                                      it with ``scan_mode``, and the running flag from another copy of the
                                      sequencer's running register than the one in the context memory's
                                      cone
same, with both fixed                 ``equiv`` and ``structure`` passed, 6 of 6 items, in 2 minutes
                                      (``signoff run --only equiv,structure`` on ``8_placed.odb``)
routed insert, first logic            67 cells, routed clean in about 9 minutes
routed insert, reviewed logic         the router stopped with DRT-1231 at
                                      ``u_engine.u_context.read_exponent[4]_reg/SI``, a pin next to the
                                      changed nets whose kept wire blocks its access point. The insert now
                                      reruns with that pin's net unrouted (``eco/ctx_clear/insert.sh``),
                                      as the release's ECO rounds do
===================================== ========================================================================

``keep_names.py`` renames the patched synthesis's numbered clock gates (166 of 166) and flops (121 of
170) to release 1.2's names where the registers that a gate clocks, or a flop's clock, input cone and
neighbouring named nets, match exactly one cell. The function is untouched, and the equivalence check
proves the renamed netlist like any other.

Run release13_build
-------------------

The run started on a build folder that a restart had emptied. ``make views`` rebuilt release 1.2 from
the committed sources with the Makefile's defaults (14 threads) from 04:34 to 07:37 on 2026-12-28, and
every database, the netlists, the LEF and the six timing models came out equal to run
``release_rebuild2``'s by their MD5 sums (Huambo-RBF runs, Release 1.2 in one make); the GDS and SPEF
differ in their date fields, as before. ``make signoff-1.2`` on that build compared the record and gave
``SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in
50 minutes, with every own check passing.

The patched synthesis and ``keep_names.py`` ran beside it (``make build/eco/ctx_clear/flow/1_synth.v``).
``make eco-views`` then ran the insert and the release's stages in ``build/eco/ctx_clear/flow/``.

================================ ===========================================================================
Step                             Result
================================ ===========================================================================
insert, first try                66 cells; the router stopped with DRT-1231 at
                                 ``u_engine.u_context.read_exponent[4]_reg/SI`` and the second attempt
                                 routed clean. The ECO round after it then stopped at its placement check:
                                 ``[WARNING DPL-0011] Padding check failed (66)`` and ``[ERROR DPL-0033]
                                 detailed placement checks failed``, because the round legalizes and checks
                                 with one site of padding and the insert had placed its cells without it
insert, with the padding         ``set_placement_padding -global -left 1 -right 1`` before the insert's
                                 legalization (commit f0d0e68). Again one DRT-1231 stop at the same pin and
                                 a clean second attempt, 13 minutes of detailed routing on 14 threads.
                                 136 nets routed, 63 logic cells and 3 registers added
ECO round 1                      setup met; 12 hold endpoints of the new paths under the repair's margin, 3
                                 of them failing, repaired with 10 hold buffers; 3 nets with slew within the
                                 repair's 10 ps margin buffered with 5 cells; no cell of release 1.2
                                 resized. Its own session met the margins after this one round
final stage and views            fill, GDS, views and both view checks as in release 1.2
================================ ===========================================================================

The ECO round's own timing, on its extraction under the flow constraints:

.. code-block:: text

                                      before     after
   setup WNS SS (ps)                      14.9      14.9
   setup endpoints failing                   0         0
   hold WNS FF (ps)                      -26.4       9.1
   hold endpoints failing                    3         0
   eco_check: 9_1_eco: setup WNS 14.9 ps at SS, hold WNS 9.1 ps at FF, worst slew 285.6 ps against a limit of 320.0 ps; margins met

The scan flip-flops went into the chains that had 671 flip-flops, each before the nearest ``core_clk``
flip-flop of the engine:

.. code-block:: text

   ctx_clear: u_engine.u_context.clear_pending_reg goes into chain 11 before u_engine.u_working_file.storage[2084]_reg, 4.5 um away
   ctx_clear: u_engine.u_context.clear_go_reg goes into chain 14 before u_engine.u_working_file.storage[306]_reg, 0.6 um away
   ctx_clear: u_engine.u_context.clear_kill_reg goes into chain 12 before u_engine.u_working_file.storage[2324]_reg, 0.6 um away

The own count against release 1.2's ``9_eco.odb`` (``make eco-count``):

.. code-block:: text

   FIGURE eco_cells_logic 63
   FIGURE eco_cells_scan_register 3
   FIGURE eco_cells_hold_buffer 10
   FIGURE eco_cells_repair_buffer 5
   FIGURE eco_cells_tie 0
   FIGURE eco_cells_fill 453458
   FIGURE eco_cells_removed 0
   FIGURE eco_cells_moved 0
   PASS count_cells: 66 logic and scan cells (limit 400), none of release 1.2 removed or moved

``make eco-count-fault`` ran the same count with a limit of 10 cells, and it failed as it must. Every
filler cell counts as new, because release 1.2's ``9_eco.odb`` is the layout before its final stage,
which places the fill.

The LEF of the ECO layout is equal to release 1.2's byte for byte. The timing models differ from release
1.2's by at most 2.22 ps at SS, 1.52 ps at TT and 1.17 ps at FF in any table value, and their area by
8.65 um2, and the model check read them within 3.77 ps of the flat timing with a ``BUFx2_ASAP7_75t_R``
and 20 fF.

Sign-off
--------

``signoff run signoff/huambo_rbf-ctx_clear.toml -j 14 --record`` ran from 08:58 to 09:45 with the own
checks beside it, and ``signoff run ... -j 6 --release --out build/signoff_release_eco`` from 09:16 to
10:14 on the same build; its record check read the rows that the first run had written at 09:45.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 712 s
   PASS  gatesim      24 of 24 items passed, 991 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS huambo_rbf-ctx_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf-ctx_clear: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================== ====================== ======================
Figure                          Release 1.2            ECO layout
=============================== ====================== ======================
setup at SS, func               +15.8 ps               +15.6 ps
hold at FF, func and shift      +7.4 ps                +7.6 ps
worst data slew at SS           288.0 ps               285.6 ps
clock pin slew at TT            54.3 ps                54.3 ps
cells added, removed, moved                            81, 0, 0
nets rerouted                                          238
idle, quarter rate              14.42%, 32.30%         14.45%, 32.32%
flops behind clock gates        99.34%                 99.31%
=============================== ====================== ======================

Not run: one ``make signoff`` from an empty build folder of the landed commit, which the release still
needs, because the insert script changed during this run.
