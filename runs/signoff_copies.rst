Sign-off with the select copies
===============================

Run ``signoff_copies`` rebuilt the layout from synthesis after the RTL change of commit f4e90d3 and
1abfc3d, in a fresh clone with an empty HOME, on 6 threads (8 for routing and the ECO). The stages up to
detailed routing ran as ``make signoff`` from commit 1abfc3d. The ECO, final and view stages ran as
``make views THREADS=12`` from commit b26c98d, which adds the incremental ECO stage, and the sign-off
command and the own checks ran side by side from commit 0b298d1, which changes only documents, the view
scripts and the pending list. Synthesis started at 21:30 and the layout was final at 00:38.

Cause
-----

Sign-off of run ``signoff_clean`` missed setup by 120.9 ps at SS on 223 endpoints. Three kinds of path
made up nearly all of them:

.. code-block:: text

   -0.120864  u_engine.g_lane[1].u_lane.a_real[12]_reg/D  from g_read[1].low_a[11]_reg/QN   (25 + 21 + 18 + 10 ends)
   -0.099388  _161639__split_1/ENA                        from pending_address[]_reg/QN     (80 ends into the output stage)
   -0.106512  _161588__split_1/ENA                        from u_sequencer.running_reg/QN

Each low read select fanned out to 288 AND gates across the working file, 350 ps from the clock edge to
the buffered select. Each held result's address was compared at all 78 entries, and the running flop
selected every bit of the issue word and through it the clock gate enables, behind 500 ps of buffers.

Fix
---

Each group of 16 entries got its own copy of the low select (576 flops, of which synthesis removes the
192 of the two groups that read only zeros), each entry a decoded pending flop per lane (234 flops,
clock gated), and each eighth of the issue word its own copy of the running flop. ``flow/synth.tcl``
puts a keep attribute on the copies, since ``opt_merge`` folds equal registers. The bench passes 16 of
16 runs with the same latency (285) and interval (286). Two smaller changes went with it: the ring_clk
flops lead the first scan chain, so every chain ends on core_clk, and global routing repairs slew and
capacitance with a 15% margin.

Stages
------

================================ ======== ============ ============ ============ =========================
Stage                            cells    setup WNS SS setup TNS SS hold WNS FF  other
================================ ======== ============ ============ ============ =========================
synthesis                        89,819                                          11,627 flops, 214 gates
placement, after repair          95,896   +0.8         0.0                       59% utilization
clock tree, after repair                  -33.9        -279.4       +8.6         934 gates, 93 buffers
global route, after repair       108,202  -20.2        -24.0        -0.4         no overflow, 11,073 hold
                                                                                 buffers, 49 of them new
detailed route                                                                   42,011 violations after
                                                                                 the first pass, 0 after
                                                                                 39 minutes
routed, extracted                         -77.4        -3,332.2     -10.3        177 slew limits over
after the ECO, extracted         108,320  -27.0        -232.7       -2.5         34 slew limits, 258 nets
                                                                                 rerouted in 11 minutes
================================ ======== ============ ============ ============ =========================

Global routing read -20.2 ps where run ``signoff_clean`` read -169.9 ps, and its repair added 49 hold
buffers instead of 2,626. After extraction the misses sit one stage earlier than in run
``signoff_clean``: the 163 failing endpoints of the routed layout are the D pins of the select copies
(155) and the read matches, fed by the decode of the next read address, which now fans out to six copies
of each select.

ECO
---

The ECO stage now repairs incrementally (``flow/eco.tcl``). It swapped 11 slow clock drivers to a faster
threshold voltage in place, kept the 1,111 clock cells and 1,114 clock nets out of the repair, and rerouted
only the 258 touched nets:

.. code-block:: text

   eco: before the ECO, setup WNS -77.4 ps on 163 endpoints, hold WNS -10.3 ps on 15 endpoints, 177 slew limits and 12 slow clock drivers failing
   [INFO RSZ-0038] Inserted 69 buffers in 85 nets.
   [INFO RSZ-0032] Inserted 43 hold buffers.
   eco: 118 cells added, 258 nets touched, 258 nets without wires before and 0 wires removed
   eco: 0 router violations left
   eco: the router changed 76 kept wires, 4 of them on clock nets (_080795_, _080808_, _080772__split_37, _080775__split_1)
   eco: after the ECO, setup WNS -27.0 ps on 22 endpoints, hold WNS -2.5 ps on 1 endpoints, 34 slew limits and 6 slow clock drivers failing

============================= ======== ========
Figure                        before   after
============================= ======== ========
setup WNS at SS (ps)          -77.4    -27.0
setup endpoints failing       163      22
hold WNS at FF (ps)           -10.3    -2.5
hold endpoints failing        15       1
slew limits over              177      34
slow clock drivers            12       6
============================= ======== ========

Run ``signoff_clean``'s ECO, which rerouted every net, gained 5.4 ps of setup and lost 48.7 ps of hold.
This one gained 50.4 ps of setup and 7.8 ps of hold and took 23 minutes in all.

Sign-off
--------

``signoff run signoff/huambo_rbf.toml -j 8`` on the final layout took 62 minutes (00:42 to 01:45), with
the own checks beside it. The verdict:

.. code-block:: text

   SIGNOFF FAIL huambo_rbf (not signed off): 23 passed; failed: structure, record; open: rtl, slack, clocks, electrical
   fail setup/func/SS: -0.027049 ns (at least 0), u_engine.u_sequencer.address[4]_reg/QN to u_engine.u_working_file.g_read[1].low_b_copy[20]_reg/D; 22 of 24792 endpoints miss
   fail hold/shift/SS: -0.036754 ns (at least 0), core_rst_n to u_core_reset.u_sync.first_stage_reg/D; 1 of 25649 endpoints miss
   fail slew/func/SS: 34 pins over; worst u_engine.u_working_file.g_read[2].low_b_copy[39]_reg/D 0.7214 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   fail slew/func/TT: 65.744 ps (at most 60), u_engine.g_lane[0].u_lane.result_address[5]_reg/CLK; 8 of 11628 pins over
   fail registers: 72 of 12124 registers' next states differ from the RTL
   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": wire13149.A

``structure`` failed because its one undriven pin was listed in ``signoff/pending`` only after the check
had run, and ``record`` because ``runs/signoff.csv`` still held the figures of run ``signoff_clean``. The
crossing check passes without the entry for the chain that ended on ``ring_clk``, and the port-register
skew of ``core_clk`` now passes.

======================================== ======================= =======================
Figure                                   ``signoff_clean``       ``signoff_copies``
======================================== ======================= =======================
setup WNS, func at SS                    -120.9 ps, 223 ends     -27.0 ps, 22 ends
hold WNS, both modes                     -53.9 ps, 149 ends      -36.8 ps, 1 end (shift)
slew pins over 320 ps at SS              186, worst 840 ps       34, worst 721 ps
register clock pins over 60 ps at TT     100, worst 106.5 ps     8, worst 65.7 ps
clock-network pins over 60 ps at TT      131, worst 169.2 ps     13, worst 74.0 ps
core_clk register skew at SS             174.3 ps                188.1 ps
hold buffers after global routing       11,013                  11,073
placed cells                             108,522                 108,320
idle / quarter power ratio               14.84% / 32.43%         13.68% / 31.77%
registers not proved against the RTL     72                      72
======================================== ======================= =======================

The own checks: four-state, gated flops (99.21%), SLVT share (0.53%), power ratios, clock figures and
scan shift pass, and clock slew is open. The hand-off views of this layout pass both checks, with the
largest model difference 2.14 ps at SS.

Found and fixed after the run
-----------------------------

The undriven pin is a buffer that ``repair_clock_nets`` put on a delay-chain net and that
``tune_chains`` left without input or load when it removed the chain buffer ahead of it. And because
chain 0 now starts on a ``ring_clk`` flop, which got no hold buffer, ``scan_in[0]`` reached its flop
without a port buffer. Both stage scripts were fixed after the run (``flow/clock_roots.tcl``,
``flow/stitch.tcl``), and each stage was rerun alone on this run's database: the tree stage then leaves
no dangling buffer with the same timing after repair, and the stitch stage buffers all 16 scan inputs
with the shift check passing. No full layout has been built with them.

Not done
--------

The 60 constant register bits were not trimmed from the RTL, the calibrated wire RC of
``runs/rc_correlation.rst`` and the clock tree changes of ``runs/cts_skew.rst`` were not used, and the
decode nets of the select copies were not buffered before routing.
