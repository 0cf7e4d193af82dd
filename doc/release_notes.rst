Huambo-RBF 1.1 release notes
============================

Release 1.1 of Huambo-RBF is the final layout of run ``clean_chain_ends``. It was built by ``make
signoff`` from a clean checkout of commit 57b632e with an empty build folder, and signed off in the same
run (commit bcb6349, which only clears the list of open sign-off items, was in the checkout before the
sign-off ran). Every database of this release can be rebuilt from the committed files. You can integrate
it for floorplanning, power-grid and timing budgets at the top level, and for tape-out of the layout that
this run built.

Release 1.0 was the layout of run ``signoff_eco2``, repaired on an older routed database. Release 1.1
has the same RTL, ports, pins and outline. Its scan chains start and end on functional port registers,
so the chain order differs from that of release 1.0, and patterns made for release 1.0 do not fit it.

What you get
------------

The views are built from the final database by ``make views`` into ``build/flow/views/``. None of them
is committed.

=============================== ============================================================
File                            Content
=============================== ============================================================
``huambo_rbf.gds``              layout, with the SRAMs as the kit's abstracts
``huambo_rbf.lef``              abstract, signal pins on M4 and M5, supply pins on the M9 straps
``huambo_rbf_{ss,tt,ff}.lib``   late timing models, for setup
``huambo_rbf_{ss,tt,ff}_early`` early timing models, for hold (``.lib``)
``huambo_rbf.v``                netlist without physical cells or supply pins
``huambo_rbf_physical.v``       netlist with every cell and the supply pins
``huambo_rbf.spef``             parasitics, one set of RC rules for every corner
``huambo_rbf_func.sdc``         stand-alone boundary constraints of the functional mode
``huambo_rbf_shift.sdc``        stand-alone boundary constraints of scan shift
=============================== ============================================================

On this layout the timing models came within 2.83 ps of the flat timing at SS, 2.49 ps at TT and
2.83 ps at FF, and the LEF agrees with the DEF. The Huambo-RBF integration notes tell you how to
connect, clock and test the block, and the Huambo-RBF power report gives its power.

Sign-off verdict
----------------

``signoff run signoff/huambo_rbf.toml`` on this layout gave ``SIGNOFF PASS`` with 28 checks passed, and
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. The run
wrote the record of its figures instead of comparing them, and its last check ended after 4,438 s on
14 cores. A second run on the same build compared the record and gave ``SIGNOFF PASS`` with 29 checks
passed and the same figures. The project's own checks pass on the same layout: four-state, gated flops (99.21%), SLVT
share (0.18%), power ratios (idle 14.38%, quarter rate 32.32%), clock slew, clock figures and scan shift
through all 16 chains.

============================== ========================================================
Figure                         Run ``clean_chain_ends``
============================== ========================================================
setup, func at SS              +13.2 ps
hold at FF                     +3.8 ps in func and shift
slew at SS                     314.6 ps at worst, limit 320 ps
clock pin slew at TT           59.7 ps, limit 60 ps
port-register skew at SS       31.3 ps, limit 50.9 ps
IR drop, VSS                   0.673% (4.71 mV), an estimate with 1.5 mW per SRAM
power, sustained workload      28.38 mW, an estimate with 1.5 mW per SRAM
============================== ========================================================

What stays open
---------------

No sign-off check and no own check is open. These points remain:

- The margins are thin: hold +3.8 ps at FF, the worst data slew 5.4 ps under its limit, and the idle
  ratio 0.11 mW under its 15% limit.
- ``core_clk`` skew is 131.3 ps at SS.
- The SRAM models have no power of their own, so total power and IR drop are estimates.

Rebuilding release 1.1
----------------------

Release 1.1 is rebuilt from commit 349578a with ``make signoff THREADS=14 ROUTE_THREADS=14`` in a clean
checkout. At that commit the Makefile's defaults are 6 and 8 threads, so the counts must be given.
The flow of that commit does not repeat exactly, because ``optimize_mirroring`` flips different cells in
each run. A second clean rebuild of it (run ``release_check``) reached another layout, which also gave
``SIGNOFF PASS`` with 29 checks, but with hold at +0.8 ps at FF instead of +3.8 ps. The layout that was
signed off as release 1.1 is that of run ``clean_chain_ends``.

Release 1.2
-----------

Release 1.2 is not built. Its changes are on the main line: the trimmed working file with a clock gate
of its own, a flow that repeats at a fixed thread count, ECO rounds judged on the layout that they
write, and hand-off models fitted and checked at more than one operating point. Their first clean
build stopped in the ECO stage (Huambo-RBF runs, Release 1.2 build), so the views and figures above stay
those of release 1.1.

