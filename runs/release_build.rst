Release 1.2 build
=================

Run ``release_build`` is the clean rebuild that gives release 1.2. It started at 08:36 with ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3a8fbdd, with an empty ``build/`` and an
empty HOME, at the Makefile's default thread counts (14 and 14). Synthesis, the floorplan, the grid,
scan, placement and stitching ran once from that commit. The tree stage ran three times, each time with
the make stopped at the start of global routing, the clone brought to a later commit, and the make
started again. The stages before the tree have the same inputs in every one of those commits, so the
make ran none of them again.

Netlist and placement
---------------------

The trimmed working file and its clock gate (commits c7b1874, b750587) took synthesis to 83,093 cells
and 10,746 flip-flops (89,205 and 11,610 before the trim), 17,799.1 um2 with the SRAMs. The placement
gave no setup miss with ideal clocks, and the stitch made 16 chains of up to 672 flip-flops, which the
shift check passed.

Tree stage
----------

=========================================== ============ ============ ========== ========= ============
Tree                                        setup before setup after  hold after hold      register
                                            repair       repair       repair     buffers   range
=========================================== ============ ============ ========== ========= ============
unit gates with 450 ps of enable slack      -436.1       -104.7       -150.4
(commit 3a8fbdd)
every coarse gate a unit gate (e02ee17)     -141.0       -43.1        -147.8     11,424    480.0-577.1
coarse gates cloned by their sinks (ab3bce7) -259.2      -28.0        +9.4       7,883     315.2-410.4
=========================================== ============ ============ ========== ========= ============

With a floor of 450 ps on the enable slack, the working file's gate (293.9 ps with ideal clocks, on its
reset term) and lane 2's (423.7 ps) were cloned onto the early root, whose registers the chain tuning
skipped. With every coarse gate on a tree of its own, the insertion delay rose to 527 ps, the input
stage's tree alone spread its registers over 94 ps, and the SRAM gates, on a root without registers,
clocked the SRAMs 340 ps ahead of their read registers (``read_banks``), so hold repair gave up with
522 endpoints failing. The release clones every coarse gate at its unit's centre on the early root, and
every root with registers is tuned (commit ab3bce7). The working file's gate still takes the file's
finer gates off the always-running tree.

Routing
-------

================================ ============ ============ =========== ================================
Stage                            setup WNS SS setup TNS SS hold WNS FF other
================================ ============ ============ =========== ================================
tree, after repair               -28.0        -143.0       +9.4        7,883 hold buffers
global route                     -22.9        -108.9       -15.4       no overflow
global route, chains tuned       -22.9        -108.9       -15.4       no chain changed
global route, after repair       -3.1         -3.1         +13.2       10,511 hold buffers, 100,182
                                                                       cells
detailed route, extracted        -64.3        -137.2       +6.6        0 violations in 29.2 min,
                                                                       4 slew limits
================================ ============ ============ =========== ================================

The chain tuning at global routing changed nothing, because it skipped the early root, which holds
8,680 of the 10,570 ``core_clk`` registers once the coarse gates are cloned on it: ``read_chains``
leaves out a root named ``early``, written when that root held SRAM gates only. It compared the mid and
late roots alone. This is open.

ECO
---

The first round repaired setup from -64.3 ps on 9 endpoints to -28.6 ps on 2, took the 4 slew limits
to none, and lost hold from +6.6 ps to -3.2 ps on 27 endpoints, by its own extraction (the repair's
estimate had read +15.7 ps and +9.0 ps). Its router stopped twice with DRT-1231 on working-file flops'
``SE`` pins, and ``flow/eco.sh`` routed on the third attempt with those two ``scan_en`` nets unrouted.
The round's checks rejected it because hold got worse, and ``flow/eco_rounds.sh`` as it then stood
failed the stage:

.. code-block:: text

   eco: REJECTED, worse after the ECO: hold WNS FF (ps) from 6.6 to -3.2; hold endpoints failing from 0 to 27; the layout before the repair goes on
   eco: round 1 was rejected and the margins are not met

Commit b1afe27 hands a rejected round's repaired layout to the next round. The clone was brought to that
commit, and the second round ran from ``9_1_eco_failed.odb`` with the same commands that
``flow/eco_rounds.sh`` now runs (``flow/eco.sh``, then ``flow/eco_check.tcl``), by hand, without
running the first round again.

The second round started from the first round's repaired layout at -28.6 ps of setup on 2 endpoints
and -3.2 ps of hold on 27, and its repair estimated +15.8 ps and +9.0 ps. Its router then had three
clock nets without wires, the outputs of three clones of one gate, and the round was rejected before
detailed routing:

.. code-block:: text

   ECO REJECTED: 3 clock nets lost their wires (_074388__split_2, _074388__split_5, _074388__split_6) (9_2_eco_failed.odb);
   eco_check: 9_2_eco: setup WNS -28.6 ps at SS, hold WNS -3.2 ps at FF, worst slew 288.0 ps against a limit of 320.0 ps; margins not met: setup under 8 ps, hold under 1 ps

Why the incremental global route took those wires was not found. The round began by reporting 302
nets without wires after its repair, the number that the first round had routed, and restored none
from its copies. Running the round again from the same layout gives the same result, so the build
stopped here at 11:40, and release 1.2 was not built. No final layout, views or sign-off exist for it.

Figures of the repaired layout
------------------------------

The first round's repaired layout (``9_1_eco_failed.odb``, with the round's own SPEF) is the latest
routed layout of this build. These figures were taken on it with the project's scripts, and they
are not those of a signed-off layout.

=========================================== ================================================================
Figure                                      ``9_1_eco_failed.odb``
=========================================== ================================================================
``core_clk`` at SS (``clock_figures.tcl``)  285.5 to 400.7 ps over 10,570 clock pins, skew 115.2 ps, SRAM
                                            clocks 324.5 to 339.5 ps against the registers' mean of 336.5 ps
``core_clk`` at TT, FF                      skew 87.6 ps (209.9 to 297.5 ps), 72.7 ps (167.0 to 239.7 ps)
``ring_clk`` at SS                          skew 38.6 ps (122.0 to 160.5 ps)
placed cells, hold buffers                  100,341, 10,639
utilization                                 58.4%
=========================================== ================================================================

``scripts/power_ratio.tcl`` on the same layout, with the bench's activity simulated on its netlist and
its SPEF at TT, read 17.415 mW at full load, 2.510 mW idle (14.41%) and 5.623 mW at the quarter rate
(32.29%). The clock buffers took 2.114 mW of the idle power (1.971 mW in ``clean_chain_ends``) and the
clock gates 0.145 mW (0.269 mW), by the groups of the script's instance table. The working file's gate
took its finer gates off the running tree, but the tree without sink clustering costs more above the
coarse gates, which stand at the centres of their units as before.
