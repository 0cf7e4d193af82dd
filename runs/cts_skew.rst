Clock tree skew trials
======================

Run ``signoff_clean`` reached ``core_clk`` registers with 306.6 to 461.2 ps of insertion delay at SS
(154.6 ps of skew on the tree stage's placement parasitics, 174.3 ps on the final layout). About 96 ps of
its worst setup miss was skew, and global routing needed 11,013 hold buffers. These trials rebuilt the
tree stage alone on that run's stitched placement (``6_stitch.odb``), with scratch copies of
``flow/cts.tcl``, ``flow/gate_split.tcl`` and ``flow/clock_roots.tcl``. No trial was routed or signed off,
and none of the changes is in the committed flow. The changes of the last trial are kept as
``runs/cts_skew.diff`` against the scripts of commit 1abfc3d.

Cause
-----

Sorted by root, gating depth and the number of buffers that ``repair_clock_nets`` put on the clock path,
the register arrivals of ``7_1_tree.odb`` follow the buffer count, at about 27 ps a buffer, and not the
gating depth or the region of the die. The gating depths already had means within 2 to 7 ps.

======================================== ======= ======= ======= ======= =======
Early root, registers behind two gates   0 buf   1 buf   2 buf   3 buf   4 buf
======================================== ======= ======= ======= ======= =======
arrival at SS (ps)                       307-322 323-366 346-388 374-404 401-432
======================================== ======= ======= ======= ======= =======

There were 106 such buffers. 58 were on tree nets, because sink clusters of 12 within 30 um left each
tree only three levels deep over 108 to 374 gate clock pins, with last nets of up to 150 um. The other 48
were on gate output nets, since ``gate_split.tcl`` bisects by count only and a gate's net could span
75 um.

Trials
------

================================================== ========= ======================================
Change (each row keeps the rows above it)          Skew (ps) Result
================================================== ========= ======================================
tree of run ``signoff_clean``                      154.3
``-repair_clock_nets`` inside the tree builder     154.3     no effect
gates also split at a 20 um span                   143.2     gate nets within 2.3 ps
no ``repair_clock_nets``                           111.8     gate clock pins up to 83 ps at SS
``-balance_levels``                                111.8     no effect
no sink clustering                                 67.7      tree 5 to 7 levels, 72.8 ps at TT
long leaf nets shared by clones beside the driver  81.2      clock slew within 56.5 ps at TT
chains tuned on the centre of each group's range   62.8      final trial
================================================== ========= ======================================

Smaller clusters (8 within 15 um) with ``-num_static_layers`` gave 188.8 ps, since the option was
ignored, and ``-distance_between_buffers 20`` gave 130.2 ps. A 30 um span instead of 20 um left 107 pins
over 60 ps at TT. Without sink clustering one gate's enable drove 13 clones at 412 ps of slew, so the
final trial runs ``repair_design`` after the split.

Result
------

================================================= ================= ====================
Figure (SS unless stated, placement parasitics)   ``signoff_clean`` final trial
================================================= ================= ====================
register insertion delay (``clock_figures.tcl``)  up to 478.7 ps    302.9 to 378.5 ps
register skew, SS / TT                            168.6 / 133.1 ps  75.6 / 60.0 ps
worst clock pin slew at TT (``clock_slew.tcl``)   62.8 ps (fail)    55.6 ps (pass)
hold buffers in ``7_cts.odb``                     8,395             6,197
setup WNS / TNS before repair                     -262.5 / -12,146  -87.8 / -2,811.9
setup WNS / TNS after repair                      -39.6 / -325.6    -26.4 / -297.8
hold WNS after repair (FF)                        +7.2              +7.1
clock gates / clock buffers                       889 / 205         1,986 / 308
clock group power at TT, full clock rate          4.63 mW           8.81 mW
================================================= ================= ====================

The last row is OpenSTA's ``report_power`` clock group on each ``7_cts.odb`` at TT with placement
parasitics, every clock net at its full rate and no data activity. It is not the own power check, but it
shows why the trial was not taken into the flow: the 20 um span doubles the gate clones, and the clock
tree above the gates, which runs while the block is idle, would take about 4 mW more. Idle power stood at
14.84% of full load against 15% in run ``signoff_clean``, with 1.994 of its 2.543 mW in that part of the
tree. The remaining spread is mostly the clock gates' delay against their load (about 20 ps for a gate
with one register, 43 ps for sixteen).

A further trial kept the gate split by count alone (889 gates) and took the other changes of the final
trial: 67.5 ps of register skew at SS (58.0 ps at TT), insertion delay 320.8 to 388.3 ps, setup -25.6 ps
and hold +7.8 ps after repair, and a clock group of 5.02 mW on the same measure. Its gate output nets are
not split by span, so the clock slew at TT fails at 121.8 ps (``clock_slew.tcl``, placement estimate). The
tree stage of the new netlist (commit 1abfc3d, run ``signoff_copies``) reads 5.93 mW on the same measure,
with 934 gates and 700 more registers, so the measure follows the registers below the gates as well and
does not stand for idle power.

Next
----

The skew and the idle power point the same way: gate each unit's clock near the root and build the tree
below its gate, so that the idle block clocks only the trunk, and balance the trees without the long-wire
repair. The leaf-net split and the tuning on the centre of each group's range carry over. The hold
buffers on scan inputs (about 2,886) do not depend on the skew.
