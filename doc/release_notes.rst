Huambo-RBF release notes
========================

Release 1.3
-----------

Release 1.3 adds the per-subband context clear (Huambo-RBF interface, Context clear) to release 1.2 as a
functional ECO on release 1.2's routed layout. A write of n to ``CTX_CLEAR`` at byte address 0x44 makes
the next update of subband n start from an empty context, without a core reset. Everything else stays as
in release 1.2: ports, pins, outline, LEF, latency (285 cycles), interval (286 cycles) and every other
register. Software that never writes 0x44 sees release 1.2's behaviour, except that a read of 0x44 now
answers status 0x00 with data 0 where release 1.2 answered 0x02.

The layout is that of run ``release13_build``. In one build folder, ``make`` rebuilt release 1.2 from
the committed sources byte for byte (every database, netlist, model and the LEF equal to those of run
``release_rebuild2``, the GDS and SPEF but for their date fields), and ``make signoff-1.2`` gave
``SIGNOFF PASS huambo_rbf: 29 passed`` on it. ``eco/ctx_clear/insert.tcl`` then added 63 logic cells
and 3 scan flip-flops to release 1.2's ``9_eco.odb`` in free sites, with every cell of release 1.2
locked, stitched the flip-flops into three chains and routed the changed nets. One round of the release's
ECO stage added 10 hold buffers and 5 slew buffers, and the release's final stage and view rules wrote
the fill, the GDS and the views (Huambo-RBF runs, Context clear ECO on release 1.2). The ECO scripts
changed once during the run, after the ECO round had failed on the inserted cells' padding, so the run
is not yet one make from an empty build folder.

What changes for you
~~~~~~~~~~~~~~~~~~~~

================================= ===================================================================
Item                              Release 1.3 against release 1.2
================================= ===================================================================
ports, pins, outline, LEF         unchanged; the LEF is equal to release 1.2's byte for byte
register map                      ``CTX_CLEAR`` at 0x44, write only (Huambo-RBF interface, Register map)
timing models                     written again from the ECO layout, at most 2.22 ps from release 1.2's
netlists, SPEF, GDS               written again; 81 cells with pins added, none moved or removed
scan                              16 chains of 671 or 672 flip-flops; chains 11, 12 and 14 hold one
                                  flip-flop more, so patterns made for release 1.2 do not fit
================================= ===================================================================

The views are built into ``build/eco/ctx_clear/flow/views/`` with the same file names as release
1.2's (section What you get of release 1.2 below).

Sign-off verdict
~~~~~~~~~~~~~~~~

``signoff run signoff/huambo_rbf-ctx_clear.toml --record`` on the ECO layout gave ``SIGNOFF PASS
huambo_rbf-ctx_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, with
``frozen`` (cells removed 0, moved 0, resized 0, added 81), ``equiv`` against the patched RTL's synthesis,
``gatesim`` of every bench run on both netlists and the goals included, and wrote its rows of
``runs/signoff.csv``. ``signoff run --release`` of the same configuration on the same build compared
that record and gave ``SIGNOFF PASS huambo_rbf-ctx_clear: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. The own checks passed on the ECO layout, and the own cell count gave 66 logic and scan
cells (63 logic cells, 3 scan flip-flops) beside 10 hold buffers, 5 slew buffers and the fill.

=================================== ======================= =======================
Figure                              Release 1.2             Release 1.3
                                    (``release_rebuild2``)  (``release13_build``)
=================================== ======================= =======================
setup at SS, func and shift         +15.8, +827.6 ps        +15.6, +827.4 ps
hold at FF, func and shift          +7.4, +7.4 ps           +7.6, +7.6 ps
worst data slew at SS               288.0 ps                285.6 ps
register clock-pin slew at TT       54.3 ps                 54.3 ps
own clock slew, TT                  56.5 ps                 56.5 ps
``core_clk`` skew at SS             103.4 ps                103.6 ps
idle, quarter rate                  14.42%, 32.30%          14.45%, 32.32%
flops behind clock gates            99.34%                  99.31%
placed cells                        100,392                 100,473
IR drop, VSS (estimate)             0.672%                  0.672%
=================================== ======================= =======================

What stays open
~~~~~~~~~~~~~~~

The release is signed off on run ``release13_build``, but the run is not one ``make signoff`` from an
empty build folder: it was made stage by stage in one build folder, and the insert script changed once
during it (the padding above). A clean one-make of the landed commit has not been run. The three release
1.2 targets that stay missed (idle power against 10%, ``core_clk`` skew, hold buffers) are unchanged by
the ECO. The bench cannot show that a clear during the first 76 cycles of the status clear takes no SRAM
cycle with subbands primed (Huambo-RBF verification plan, Context clear cases).

Release 1.2
-----------

Release 1.2 of Huambo-RBF is the final layout of run ``release_build2``, built again in one go by runs
``release_rebuild`` and ``release_rebuild2``. Each ran ``make signoff`` with the Makefile's defaults
(14 and 14 threads), on a clean checkout of commit 8a7e8b3 with an empty build folder and an empty
HOME, and gave ``SIGNOFF PASS huambo_rbf: 29 passed`` with the record compared. The first rebuilt
every database (the SPEF and GDS but for their date fields) and hand-off view of ``release_build2``
byte for byte in 183 min. The second gave the same figures at every stage in 211 min, and ``signoff
run --release`` on its build passed the same 29 checks (Huambo-RBF runs, Release 1.2 in one make).
``release_build2`` had started from commit e80d2ad and run its ECO stage again after three changes to
the ECO scripts (commits ad89bb7, 25b5f34 and d319be8), with the final stage, the views and the
sign-off from commit d319be8 (Huambo-RBF runs, Release 1.2 rebuild). You can integrate it for
floorplanning, power-grid and timing budgets at the top level, and for tape-out of the layout that these
runs built.

From commit e633a65 the sequencer and the engine take the word bits that they leave unstored and the
lanes that keep a reciprocal square root select from the schedule package, so the RTL also runs the
schedules of 4 and 5 lanes. At ``LANES`` = 3 the RTL synthesizes to release 1.2's netlist byte for
byte, and run ``lanes_resign`` rebuilt release 1.2 from an empty build folder of that commit to the same
databases and views, with ``SIGNOFF PASS huambo_rbf: 28 passed`` and ``lock`` passing on its own
(Huambo-RBF runs, Release 1.2 signed off again on the mended sequencer and engine). Release 1.3's
patched synthesis is equal byte for byte as well, and ``make signoff`` on the same build gave
``SIGNOFF PASS huambo_rbf-ctx_clear: 29 passed`` with release 1.3's record compared.

Release 1.2 has the ports, pins, outline, function, latency and interval of release 1.1. Its working
file keeps a decoded write flop only for the entries that each lane writes back and has a clock gate of
its own, so the netlist is smaller (83,093 synthesized and 100,392 placed cells, against
89,332 and 106,855). The clock tree is built without sink clustering, and its coarse gates are cloned
at the centres of their units. The scan chains hold other flops in another order, so patterns made for
release 1.1 do not fit it.

What you get
~~~~~~~~~~~~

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

The timing models are fitted at three operating points. On this layout they came within
0.00 ps of the flat timing at the hand-off SDC's point, and within
3.14 ps at SS, 3.76 ps at TT and 2.99 ps at FF with a ``BUFx2_ASAP7_75t_R`` on every
data input and 20 fF on every output, a point that the fit does not use. The LEF agrees with the DEF.
The Huambo-RBF integration notes tell you how to connect, clock and test the block, and the Huambo-RBF
power report gives its power.

Sign-off verdict
~~~~~~~~~~~~~~~~

``signoff run signoff/huambo_rbf.toml`` in that make gave ``SIGNOFF PASS`` with 28 checks passed,
and ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. It wrote
the record of its figures (``runs/signoff.csv``) instead of comparing them. ``signoff run signoff/huambo_rbf.toml --release`` on the same build, which compares the record,
gave ``SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The
project's own checks pass on the same layout: four-state, gated flops (99.34%), SLVT share
(0.24%), power ratios (idle 14.42%, quarter rate 32.30%), clock slew at every pin of the
tree at SS, TT and FF in both modes, clock figures, and scan shift through all 16 chains.

============================== ========================================================
Figure                         Run ``release_build2``
============================== ========================================================
setup, func at SS              +15.8 ps
hold at FF                     +7.4 ps in func, +7.4 ps in shift
slew at SS                     288.0 ps at worst, limit 320 ps
clock pin slew at TT           54.3 ps, limit 60 ps
port-register skew at SS       32.0 ps, limit 50.9 ps
``core_clk`` skew at SS        103.4 ps (74.8 ps at TT, 64.1 ps at FF)
idle, quarter rate             14.42% and 32.30% of 17.424 mW
IR drop, VSS                   0.672% (4.71 mV), an estimate with 1.5 mW per SRAM
power, sustained workload      28.34 mW, an estimate with 1.5 mW per SRAM
============================== ========================================================

What stays open
~~~~~~~~~~~~~~~

No sign-off check and no own check is open. Three targets of the release are missed, each after three
different attempts:

- Idle power is 2.513 mW, 14.42% of full load, of which the 231 clock buffers and inverters above the coarse gates take 2.117 mW. That tree runs whether or not a
  unit works. Three attempts gave the coarse gates trees of their own near the clock root, so
  that the distribution to an idle unit stops: with a floor of 450 ps on the enable slack (commit
  3a8fbdd) and with every coarse gate on a tree of its own (commit e02ee17), both in run ``release_build``,
  and the tree stage of trial ``gate_roots``. The last read 1.571 mW idle, 9.01% of 17.440 mW, on its
  placement estimate, which meets the target. The first two left hold at -150.4 and -147.8 ps after
  the tree stage's repair, with up to 527 ps of insertion delay and the SRAMs clocked 340 ps ahead of
  their read registers, and the third read -28.1 ps of hold at global routing before its repair
  (Huambo-RBF runs, sections Clock roots behind the unit gates and Release 1.2 build). What limits it
  is the enable: a gate near the root sees its clock 250 to 300 ps before the registers, and the
  present enables cannot settle in time (Huambo-RBF design review, G1). A root-level gate needs an
  enable register of its own beside it, set a cycle earlier, which the schedule does not provide.
- ``core_clk`` skew is 103.4 ps at SS (131.3 ps in release 1.1). The trees tried for this release
  (Huambo-RBF runs, sections Clock tree skew trials, Clock gates split by span and Clock roots
  behind the unit gates) each keep about 80 ps of spread of
  their own, the gate-to-register delays below them vary by 21 to 65 ps with the gates' loads, and the
  long-wire buffers that repair adds after a root's tree is balanced leave its branches unequal. The
  sign-off command's own skew figure for the same layout is 95.2 ps.
- Hold buffers number 10,688 (7,883 after the tree stage). They follow the skew, and on a
  trial tree 2,818 of the 4,269 endpoints with less than 10 ps of hold before repair were scan inputs,
  whose chains join neighbouring registers on different branches.
- The ECO's first round stops twice with DRT-1231 on this layout and takes three router attempts.
- The SRAM models have no power of their own, so total power and IR drop are estimates.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is rebuilt with ``make signoff`` in a clean checkout of the commit that carries these
notes. It rebuilds release 1.2 first, then runs the ECO and signs it off under
``signoff/huambo_rbf-ctx_clear.toml``. ``make signoff-1.2`` signs off release 1.2 on the same build.

Release 1.2 is rebuilt with ``make signoff-1.2`` in a clean checkout of the commit that carries these
notes, whose Makefile gives the release's thread counts as its defaults. Its flow scripts,
constraints and settings are those of commit 8a7e8b3, which runs ``release_rebuild`` and
``release_rebuild2`` built in one make each from an empty build folder, to the layout and views of
``release_build2``. The MD5 sums of the second run's databases and views are in Huambo-RBF runs,
Release 1.2 in one make, for a rebuild to compare. The flow repeats exactly only at those thread
counts.

Release 1.1 is rebuilt from commit 349578a with ``make signoff THREADS=14 ROUTE_THREADS=14`` in a clean
checkout. At that commit the Makefile's defaults are 6 and 8 threads, so the counts must be given.
The flow of that commit does not repeat exactly, because ``optimize_mirroring`` flips different cells in
each run. A second clean rebuild of it (run ``release_check``) reached another layout, which also gave
``SIGNOFF PASS`` with 29 checks, but with hold at +0.8 ps at FF instead of +3.8 ps. The layout that was
signed off as release 1.1 is that of run ``clean_chain_ends``.
