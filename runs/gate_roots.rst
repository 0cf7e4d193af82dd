Clock roots behind the unit gates
=================================

In release 1.1 the tree above the coarse gates ran whether or not a unit worked, and took 1.971 of
the 2.536 mW of idle power (Huambo-RBF power report, Idle power). On the tree stage of
``clean_chain_ends``, with every clock net at its full rate at SS, the tree to the coarse gates' 118
clones took 0.483 mW, the tree to the 446 gates that drive registers straight from the clock port
0.861 mW, and the tree to the 73 ungated registers 0.169 mW. No coarse gate covered the working file:
42 of the gates in the second group drove its registers (2,322 registers, a few of them the
sequencer's), and 43 more drove 36 registers each, the width of an entry, under names that synthesis
had not kept.

These trials rebuilt the tree stage alone on the stitched placement of ``clean_chain_ends``
(``6_stitch.odb``), and on that of ``gate_roots``, a placement of the trimmed RTL with the working
file's gate (commit c7b1874 and the gate of 31cee89, ``make stitch`` at 14 threads). The figures are
placement estimates at SS under the calibrated wire RC. The register range is that of the ``core_clk``
registers after the delay chains are tuned, before the stage's repair. None of the trees was routed.

Trials
------

=========================================== =========== ============ =========== ============ ========
Tree stage                                   register    setup before setup after hold         hold
                                             range (ps)  repair (ps)  repair (ps) buffers      after
=========================================== =========== ============ =========== ============ ========
``clean_chain_ends`` (its own stage)         113.3       -51.6        -113.1      7,568        +0.8
unit gates at the clock entry                stopped with CTS-0056 on the lane gates' net names
the same, root buffers moved by the builder  unbuffered trunks of up to 190 um, output stage at 403 ps
the same, trunks buffered every 40 um        397.0-482.2 -294.9       -358.8      9,219        +3.9
unit gates at the centre of their sinks      418.8-504.0 -127.0       -135.4      8,153        +3.0
the same, gates sized towards the median     419.5-505.7 -151.1       not run
the same, gate groups over 30 um halved      413.1-497.5 not run
``gate_roots`` placement, 8 unit gates       434.7-513.9 -197.8       +0.4        9,173        +5.6
=========================================== =========== ============ =========== ============ ========

The tree builder moves each root buffer to the centre of its sinks, so a unit gate at the clock
entry first drove an unbuffered wire across the die; ``repair_clock_nets`` after the leaf split
buffers those trunks. With the gates at the entry, the enables missed badly. The lane 0 gate lost
560 ps (from +266.5 ps with ideal clocks to -294.9 ps), on its step-0 ``issue`` term, and the
estimator and output-stage gates missed by 97.2 and 37.0 ps on their ``rst`` term. The enables'
registers are clocked about 340 ps after the entry, and their wires run back across the die
(Huambo-RBF design review, G1).

At the centre of its sinks a unit gate's clock comes about 200 ps after the entry. On the
``gate_roots`` placement the enables then lost 330 to 515 ps of their slack with ideal clocks: the
lane 0 gate went from +367.5 to -148.0 ps, and the working file's gate from +299.8 to -181.4 ps. The
stage's repair closed both. The working file's gate now takes ``busy``, the OR of the engine's running
and block-offer registers, in place of the sequencer's load enable (design review, G2, commit
b750587), but on the next placement its enable still had only 293.9 ps with ideal clocks, because its
reset term comes through the reset distribution (477 ps at SS). A gate whose enable has less than
250 ps with ideal clocks is split and placed by its sinks as before (commit e02ee17). A floor of 450 ps
was tried first. It left the working file's and lane 2's gates to the early root, whose registers the
chain tuning then skipped, and setup read -436.1 ps before the repair and hold -150.4 ps after it
(Huambo-RBF runs, Release 1.2 build).

Each tree builds its own spread of about 80 ps. Below a tree, a gate of ``ICGx5`` drove its registers
21 to 65 ps after its clock pin, by its load. Sizing the gates towards the median delay moved none of
the latest, which were already the largest size, and halving the gate groups at 30 um instead of 45 um
took the range from 85.2 to 84.4 ps only. Neither change was kept.

The hold buffers rose, although the range fell. The insertion delay rose from about 360 to 465 ps,
and each unit's tree now branches off near the entry, so the clock paths that two units share are
short and the 5% derate acts on longer unshared paths. On the tree of the centre-placed trial, 2,818
of the 4,269 endpoints with less than 10 ps of hold at FF before the repair were scan inputs, whose
chain neighbours sit on different gates.

Decision
--------

The flow builds the centre-placed structure with the floor on the enable slack (commits 3a8fbdd and
e02ee17). On global routing's parasitics the working file's tree of the ``gate_roots`` trial came 32 to
49 ps later than on the placement estimate, and the rsqrt's and estimator's up to 18 ps earlier, so
global routing now tunes the chains again before its repair (commit 119dd44, from -45.9 to -28.1 ps of
hold on that tree). Idle power, skew and hold buffers are judged on the final layout of the release
build (Huambo-RBF runs, Release 1.2 build).

Not checked
-----------

- None of the trial trees was routed.
- The tree power was estimated with the bench's activity for the ``gate_roots`` tree only (below).

Idle power of the unit-gate tree
--------------------------------

``scripts/power_ratio.tcl`` ran on the netlist of the ``gate_roots`` tree stage (``7_cts.odb``, every
coarse gate on a tree of its own) with its placement-estimate parasitics written as SPEF, and the
bench's activity simulated on that netlist, at TT. It read 17.440 mW at full load, 1.571 mW idle
(9.01%) and 4.865 mW at the quarter rate (27.90%). The clock buffers took 1.251 mW of the idle power
and the clock gates 0.072 mW. The same script on the clean_chain_ends tree stage, with the activity of
that run's final netlist, read 14.17% of 17.797 mW. On the routed layout of the release build, whose
coarse gates stand at their units' centres again, it read 2.510 mW (14.41%). A tree of its own behind
each unit gate therefore meets the idle target of 1.75 mW and 10% on the placement estimate; its hold
and SRAM clock misses (Huambo-RBF runs, Release 1.2 build) are what stopped it.

