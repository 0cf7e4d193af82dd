Huambo-RBF 1.0 release notes
============================

Release 1.0 of Huambo-RBF is the layout of run ``signoff_copies``, built by the flow of commit 0b298d1
and signed off from that commit. The block is not signed off. You can integrate it for floorplanning,
power-grid and timing budgets at the top level, but not for tape-out.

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

On this layout the timing models came within 2.14 ps of the flat timing at SS, 1.81 ps at TT and
2.03 ps at FF, and the LEF agrees with the DEF. The Huambo-RBF integration notes tell you how to
connect, clock and test the block.

Sign-off verdict
----------------

``signoff run signoff/huambo_rbf.toml`` on this layout gave ``SIGNOFF FAIL`` with 23 checks passed,
``rtl``, ``slack``, ``clocks`` and ``electrical`` open, and ``structure`` and ``record`` failed. The
run with the release bars (``--release``) on the same build is recorded below.

``signoff run signoff/huambo_rbf.toml --release`` on the same build, from the same commit with the renewed
``runs/signoff.csv``, gave ``SIGNOFF FAIL`` with 24 checks passed and ``rtl``, ``structure``, ``slack``,
``clocks`` and ``electrical`` failed, since the release bars let no item stay open. ``record`` passed there,
on the renewed figures. It ran for 4,633 s on 6 cores.

What stays open
---------------

================================ ==================================================================
Item                             Figure in run ``signoff_copies``
================================ ==================================================================
setup, func at SS                -27.0 ps on 22 of 24,792 endpoints, at the read-select copies
hold, shift                      -36.8 ps at SS on ``core_rst_n`` into its synchronizer
slew                             34 pins over 320 ps at SS, worst 721 ps
clock pin slew at TT             65.7 ps on 8 register clock pins, 74.0 ps on 13 network pins
register match against the RTL   72 of 12,124 registers of the reciprocal square root not proved
structure                        one buffer without input, left by the tree stage (fixed since)
scan input buffer                ``scan_in[0]`` without a port buffer (fixed since)
``core_clk`` skew at SS          188.1 ps
================================ ==================================================================

Both ratios of standard-cell power hold (idle 13.68% and quarter rate 31.77% of full load), and DRC,
LVS, IR drop (0.673% on VSS, an estimate that rests on 1.5 mW per SRAM), gate-level simulation,
equivalence, crossings, coverage and mutants pass. The README's targets table gives every figure with
its source.
