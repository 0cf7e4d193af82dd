Clean rebuild with port registers at the chain ends
===================================================

Run ``clean_chain_ends`` builds the landed flow from a clean clone with an empty ``build/`` and an empty
HOME, with ``make signoff THREADS=14 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record``. It started at 21:11 on
commit 57b632e; commit bcb6349, which only clears ``signoff/pending``, was pulled into the clone at 21:13,
while synthesis ran. No stage's inputs changed after the start.

The change
----------

Run ``clean_rebuild`` missed ``core_clk`` port-register skew by 2.4 ps (53.3 ps against 50.9 ps) at
``u_engine.u_context.read_banks[508]_reg``, the last flop of scan chain 15. Its output reaches
``scan_out[15]``, so it counts as a port register, but its clock came from the mid root through three
wire-length buffers and a split gate, 382.1 ps against the port registers' mean of 328.8 ps. The stitch
cut the chains from a serpentine by location, so a chain's first and last flops landed anywhere in the
tree's spread. In ``clean_rebuild`` the 16 chain ends arrived at 311.0 to 382.1 ps at SS, while the
138 output port registers (the output stage's ``eig_*`` registers and ``snap_ready``) arrived at 329.0
to 356.9 ps (read from the sign-off command's timing tables of that run).

Commit 57b632e makes the stitch start every ``core_clk`` chain on the input port register nearest its
first flop and end every chain on the output port register nearest its last one. Such registers are
timed against a data port anyway, so the scan ports add no register to the set whose mean arrival the
port budgets count from. The ``ring_clk`` flops still lead chain 0, which starts on its first ring flop
and passes between the domains once. The stitch found 459 input and 138 output port registers on
``core_clk`` (synchronizer first stages left out); the chains keep 725 or 726 flops each.

The placement is the same database as ``clean_rebuild``'s (``5_place.odb`` compares equal byte for
byte), so every difference from that run starts at the stitch. On the tree stage's placement
estimate, all 31 chosen end registers arrived within 37 ps of the mean of the 655 port registers.

Stages to detailed routing
--------------------------

========================== ============ ============ ============ ===================================
Stage                      setup WNS SS setup TNS SS hold WNS FF  other
========================== ============ ============ ============ ===================================
stitched placement, ideal  -8.4         -16.0        -29.7
clock tree, before repair  -51.6        -2,680.4     -71.9
clock tree, after repair   -113.1       -1,054.4     +0.8         999 gates, 103 buffers
global route               -46.9        -312.6       -16.8        no overflow
global route, after repair -18.4        -35.9        +3.3         4 setup endpoints fail, 10,344
                                                                  hold buffers, 106,718 cells
========================== ============ ============ ============ ===================================

Detailed routing ended with 0 violations after 26.7 minutes at 14 threads, and its extracted timing
missed setup by 56.7 ps on 28 endpoints at SS and hold by 2.0 ps on 7 at FF, with 55 slew limits
(``clean_rebuild``: -61.7 ps, -5.3 ps, 105).

ECO and final layout
--------------------

Both ECO rounds routed on their first attempt: ``flow/eco.sh`` found no DRT-1231 stop to rerun.

.. code-block:: text

   eco: 132 cells added, 256 nets touched, 256 nets without wires before and 0 wires removed
   eco: 0 router violations left
   eco: the router changed 99 kept wires, 7 of them on clock nets (_080218__split_1, _080236__split_1, _080236__split_14, _080259__split_1, _080265__split_1)
   eco: after the ECO, setup WNS 10.8 ps on 0 endpoints, hold WNS 2.0 ps on 0 endpoints, 0 slew limits, 1 slow clock drivers and 0 wire-slow clock loads failing

======== ============= ============= ========= =========== ============= ==============
Round    before, SS    extracted, SS hold, FF  cells added nets rerouted kept wires
                                                                          changed
======== ============= ============= ========= =========== ============= ==============
first    -56.7 ps      +10.8 ps      +2.0 ps   132         256           99 (7 clocks)
second   +10.8 ps      +10.8 ps      +2.0 ps   5           10            21
======== ============= ============= ========= =========== ============= ==============

The first round also took the slew limits from 55 to none, and swapped three slow clock drivers to a
faster Vt (one stays over the stage's 68 ps mark at SS, as before the ECO). The final stage read
+10.8 ps of setup at SS and +2.0 ps of hold at FF, with 106,855 placed cells and 10,399 hold buffers.

On the final layout with its SPEF and the functional constraints at SS, a session of the flow's timer
put the 597 flip-flops on ``core_clk`` data port paths within 38.4 ps of their mean clock arrival
(355.9 ps); the earliest are input stage registers, three of them chain heads. This is a reading made
while the sign-off ran, not the sign-off figure.

Sign-off
--------

The views were built and their checks passed (models within 2.83 ps of the flat timing at SS, 2.49 ps
at TT and 2.83 ps at FF, LEF true to the DEF). ``signoff run signoff/huambo_rbf.toml -j 14
--record`` ran from 23:55 to 01:09:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 3656 s
   PASS  slack        36 of 36 items passed, 2322 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS huambo_rbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   port_skew/func/SS/core_clk: 0.03127 ns (at most 0.050863), u_input_stage.block_coef[10]_reg/CLK at 0.2961, mean 0.3274; 0 of 597 port registers over

The port registers are now 597 on ``core_clk`` in ``func`` (628 in ``clean_rebuild``): the 16 chain
ends and the 15 chain heads are registers that the data ports reach anyway. The worst of them is an
input stage register that heads chain 12, 31.3 ps before the mean. By the tree stage's estimate, the
16 output port registers that end the chains arrived within 14 ps of the port registers' mean.

========================================= ======================== =========================================
Figure                                    ``clean_rebuild``        ``clean_chain_ends``
========================================= ======================== =========================================
setup, func at SS                         +11.7 ps                 +13.2 ps
hold, func at FF                          +4.1 ps                  +3.8 ps
setup, shift at SS                        +844 ps                  +844 ps
worst data slew at SS (limit 320 ps)      287.6 ps                 314.6 ps
register clock pin slew at TT             59.5 ps                  59.7 ps
``core_clk`` port-register skew at SS     53.3 ps (limit 50.9 ps)  31.3 ps (24.0 ps at TT, 19.7 ps at FF)
``core_clk`` skew (sign-off figure)       117.2 ps                 124.8 ps
IR drop, VSS (1.5 mW per SRAM, estimate)  0.673% (4.71 mV)         0.673% (4.71 mV)
power, ``workload`` (SRAMs estimated)     28.37 mW                 28.38 mW
placed cells                              107,059                  106,855
wire length                               876,966 um               880,612 um
endpoints under exceptions                1,778                    1,778
verdict                                   ``SIGNOFF FAIL``, 27     ``SIGNOFF PASS``, 28
========================================= ======================== =========================================

``runs/signoff.csv`` now holds this run's 18 figures. The record check did not compare them in this
run, because ``--record`` writes them instead. A second ``signoff run signoff/huambo_rbf.toml -j 10
--out`` on the same build, with the new record in the checkout, ran from 01:14 to 02:21, beside the
make's own checks:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are the same as the first run's.

Own checks
----------

The own checks ran on the final layout in a second clone of the same commit while sign-off ran
(``scripts/own_checks.sh`` on the run's build folder), and then once more in the make itself, after the
verdict. The first run ended ``own checks: 0 failed, 0 open``:

=========================== ==================================================================
Check                       Result
=========================== ==================================================================
four-state                  pass, no unknown control output over 5,033 ``core_clk`` edges
gated flops                 99.21% (11,518 of 11,610)
SLVT share                  0.18% (193 of 106,855 cells)
power ratios                idle 14.38% (2.536 of 17.644 mW), quarter rate 32.32% (5.703 mW)
clock slew                  pass at SS, TT and FF in both modes, 59.7 ps at TT, 85.3 ps at SS
clock figures               ``core_clk`` skew 131.3 ps at SS, 98.2 ps at TT, 79.3 ps at FF
scan shift                  16 chains of 725 or 726 flops shifted 790 cycles
=========================== ==================================================================

The own checks of the make itself ended at 02:01 with ``own checks: 0 failed, 0 open`` and the same
figures, and the make exited without an error.

What this run does not show
---------------------------

No ``--release`` run was made on this layout.
