Two-round ECO on the routed layout of signoff_trim
==================================================

Run ``signoff_eco2`` took the routed database of run ``signoff_trim`` (``8_route.odb``, Huambo-RBF runs,
Layout with the trimmed registers and the address lookahead) and repaired it with the ECO of commit
f88b81e in two rounds, then filled it, wrote the hand-off views and signed it off. Synthesis, placement,
the clock tree and routing are those of ``signoff_trim`` (synthesis from commit f4f6929, global placement
from ec9960f, the later stages from 97ba030). In the same clone the stages after routing were made with

.. code-block:: sh

   make -o build/flow/8_route.odb -o build/flow/9_eco.odb views THREADS=7 ROUTE_THREADS=7

after a first round that ran as ``make -o build/flow/8_route.odb eco`` with the same settings, from the
script of commit f88b81e before its rounds were named (the two differ only in the checkpoint names).
The first round started at 10:17 and the final database was written at 11:07.

Causes and fixes
----------------

========================================== ========================================================================
Miss of ``signoff_trim``                   Change in the ECO (commit f88b81e)
========================================== ========================================================================
setup -26.2 ps at two clock gates'         The ECO's estimate of the nets it changes uses the calibrated wire RC
enables behind the running copy            of placement and the tree, repair aims at a 10 ps setup margin, keeps
                                           buffers in place, and a second round repairs on the first one's
                                           extracted result
slew 333.7 ps at four registers            Synthesis maps every constant to one tie cell, and one ``TIELOx1``
                                           drove 24 inputs across the die (121 fF). Each constant input now gets
                                           a tie cell of its own beside it (``repair_tie_fanout``)
hold -9.5 ps in ``shift`` on               The flow constraints give ``ring_rst_n`` the core inputs' earliest
``ring_rst_n``                             arrival against ``core_clk`` with the 30 ps port margin, as
                                           ``core_rst_n`` has had since commit a64ee73, so repair sees the path
own clock slew 69.2 ps at TT at three      The wire, not the driver, made these slews: they read 0.93 of their SS
clock gates                                value at TT, where slews set by their driver read 0.66 to 0.81. A
                                           clock driver whose loads are over 64 ps at SS and 20 ps slower than
                                           its output gets a copy beside it for those loads, so they keep their
                                           number of stages
========================================== ========================================================================

The first round copied ``clkbuf_4_6_0_clknet_root_core_clk_early`` for five clock gates of the reciprocal
square root and ``clkbuf_leaf_32_clknet_root_core_clk_mid`` for two gates, and put 26 tie cells in
place of two. The second round found no clock load to split.

In a variant of the first round without the copies, run in a second clone from the same database, setup
came out at -10.3 ps, hold at -0.6 ps, and the six wire-slow clock loads stayed. Its second round met
setup (+8.4 ps) and left hold at -0.6 ps on one endpoint.

ECO rounds
----------

The ECO times itself on its own extraction under the flow constraints and rejects a round in which any
class gets worse.

.. code-block:: text

                                      before     after      (first round)
   setup WNS SS (ps)                      -59.4     -10.2
   setup endpoints failing                   50         1
   hold WNS FF (ps)                       -35.5       0.8
   hold endpoints failing                    21         0
   max slew violations                       41         0
   slow clock drivers                         6         0
   wire-slow clock loads                      6         0

                                      before     after      (second round)
   setup WNS SS (ps)                      -10.2       9.8
   setup endpoints failing                    1         0
   hold WNS FF (ps)                        -6.3       3.5
   hold endpoints failing                     6         0
   max slew violations                        0         0

======== ============ ============= ========= =========== ============= ============== ======
Round    estimate, SS extracted, SS hold, FF  cells added nets rerouted kept wires     time
                                                                         changed
======== ============ ============= ========= =========== ============= ============== ======
first    +10.1 ps     -10.2 ps      +0.8 ps   281         545           113 (2 clocks) 19 min
second   +13.9 ps     +9.8 ps       +3.5 ps   36          102           12             21 min
======== ============ ============= ========= =========== ============= ============== ======

In the first round the estimate still read 20 ps better than the extraction on one path, the enable of
``_159271__split_1``, whose last inverter the repair had resized (``INVx1`` to ``INVx2``). The resizer
estimates every net of a resized cell again, so the extracted wire of that net gave way to an estimate.
The second round repaired it on the extracted result.

Each new session reads the flow constraints again, and their port budgets take the mean clock arrival
of the layout as read. The second round therefore started from -6.3 ps of hold on 6 endpoints where the
first ended at +0.8 ps. The second round also replaced the 26 tie cells by new ones, because
``repair_tie_fanout`` rebuilds every tie, and rerouted their nets once more. Since then the ECO runs
it only for a kind of tie with a cell that drives more than one input. On the routed database that test
finds one ``TIELOx1`` and one ``TIEHIx1`` cell, and on the first round's database none; it has not yet
run inside an ECO.

Final layout
------------

The final stage reads +9.8 ps of setup at SS and +3.5 ps of hold at FF on its own extraction, with
107,682 placed cells, 11,146 hold buffers and 62% utilization.

Sign-off
--------

The sign-off inputs were those of the landing commit: the configuration and the mode constraints as in
commit 656fb73, the flow files of commit f88b81e, an empty ``signoff/pending`` and ``runs/signoff.csv``
renewed from this layout. The figures were first recorded with a run of the classes that give them:

.. code-block:: sh

   signoff run signoff/huambo_rbf.toml -j 6 --only slack,exceptions,sdc,constrained,routing,power,placement,size \
       --record --out build/record

That run ended ``SIGNOFF FAIL`` only because ``signoff/pending`` still held the ``slack`` row, under which
nothing failed (36 of 37 items passed). With the row removed, the full run (``-j 8``) and the run with the
release bars (``--release -j 7 --out build/release``) went side by side on the same build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3058 s
   PASS  slack        36 of 36 items passed, 3061 s
   PASS  clocks       16 of 16 items passed, 4133 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run gave the same verdict, 29 passed, with its last check at 4,171 s.

========================================= ======================== =========================================
Figure                                    ``signoff_trim``         ``signoff_eco2``
========================================= ======================== =========================================
setup, func at SS                         -26.2 ps, 5 endpoints    +9.8 ps (``_159274__split_3/ENA``)
hold, func at FF                          +4.9 ps                  +5.7 ps
hold, shift at FF                         -9.5 ps (``ring_rst_n``) +5.7 ps (a scan input, ``SI``)
slew, worst at SS                         333.7 ps, 4 pins over    287.4 ps, none over 320 ps
register clock pin slew at TT             within 60 ps             58.3 ps
``core_clk`` port-register skew at SS     within 50.9 ps           36.2 ps
IR drop, VSS (1.5 mW per SRAM, estimate)  0.673%                   0.673% (4.71 mV), VDD 0.547%
power, ``workload`` (SRAMs estimated)     28.5 mW                  28.55 mW
placed cells                              107,486                  107,682
verdict                                   ``SIGNOFF FAIL``, 26     ``SIGNOFF PASS``, 29 passed
========================================= ======================== =========================================

The own checks pass on the final layout (``scripts/own_checks.sh build/flow``): four-state, gated flops
(99.21%), SLVT share (0.53%), power ratios (idle 14.69% with 2.620 of 17.838 mW, quarter rate 32.53%),
clock slew (58.3 ps at TT, every clock-network pin within its limit at SS, TT and FF in both modes),
clock figures (``core_clk`` skew 123.7 ps at SS, 90.2 ps at TT, 73.2 ps at FF) and scan shift through
all 16 chains. The view checks pass: the models come within 2.12 ps of the flat timing at SS, 1.96 ps at
TT and 1.79 ps at FF, and the LEF agrees with the DEF.

What this run does not show
---------------------------

The layout is not a rebuild of the landing commit from a clean checkout. Its stages up to detailed
routing come from the commits of run ``signoff_trim``, and global placement has changed since (commit
3b0169d lets ``scan_en``'s loads go while it places), so ``make signoff`` from a clean checkout places
anew, and whether it passes has not been run. The idle ratio leaves 0.056 mW under its 15% limit, against
0.069 mW in ``signoff_trim``; the two copied clock drivers added 0.017 mW of idle power. ``core_clk``
skew stays above 100 ps at SS.
