Huambo-RBF 1.0 release notes
============================

Release 1.0 of Huambo-RBF is the final layout of run ``signoff_eco2``. It is the routed layout of run
``signoff_trim`` (synthesis from commit f4f6929, global placement from commit ec9960f, clock tree and
routing from commit 97ba030), repaired by the two-round ECO of commit f88b81e, and it was signed off with
the sign-off inputs of commit b2b5fcf. The block is signed off on that layout. You can integrate it for
floorplanning, power-grid and timing budgets at the top level, and for tape-out of the layout that this
run built.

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

On this layout the timing models came within 2.12 ps of the flat timing at SS, 1.96 ps at TT and
1.79 ps at FF, and the LEF agrees with the DEF. The Huambo-RBF integration notes tell you how to
connect, clock and test the block, and the Huambo-RBF power report gives its power.

Sign-off verdict
----------------

``signoff run signoff/huambo_rbf.toml`` on this layout gave ``SIGNOFF PASS`` with 29 checks passed, and
``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``faults`` not applicable. Its last check ended after
4,134 s on 8 cores. ``signoff run signoff/huambo_rbf.toml --release`` on the same build, run beside it on
7 cores, gave the same verdict with its last check at 4,171 s. The project's own checks pass on the same
layout: four-state, gated flops (99.21%), SLVT share (0.53%), power ratios (idle 14.69%, quarter rate
32.53%), clock slew, clock figures and scan shift through all 16 chains.

============================== ========================================================
Figure                         Run ``signoff_eco2``
============================== ========================================================
setup, func at SS              +9.8 ps
hold at FF                     +5.7 ps in func and shift
slew at SS                     287.4 ps at worst, limit 320 ps
clock pin slew at TT           58.3 ps, limit 60 ps
port-register skew at SS       36.2 ps, limit 50.9 ps
IR drop, VSS                   0.673% (4.71 mV), an estimate with 1.5 mW per SRAM
power, sustained workload      28.55 mW, an estimate with 1.5 mW per SRAM
============================== ========================================================

What stays open
---------------

No sign-off check and no own check is open. These points remain:

- The layout is not a rebuild from a clean checkout. Global placement has changed since it was placed
  (commit 3b0169d), so ``make signoff`` from a clean checkout places anew. Such a run of the later flow
  (Huambo-RBF runs, Clean rebuild of the landed flow) ended ``SIGNOFF FAIL``: one scan chain's last flop
  is 53.3 ps from the port registers' mean clock arrival against 50.9 ps, and its count of endpoints
  under exceptions differs from this release's record. Every other check and every own check passed.
- The idle ratio leaves 0.056 mW under its 15% limit, and ``core_clk`` skew is 123.7 ps at SS.
- The SRAM models have no power of their own, so total power and IR drop are estimates.
