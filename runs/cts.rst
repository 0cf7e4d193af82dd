Scan stitching and clock tree
=============================

The three-lane placement (``5_place.odb`` of the main flow as it stood at 03:02, copied into
``build/stage6``) was stitched with ``flow/stitch.tcl`` and given a clock tree with ``flow/cts.tcl``.
Every figure below comes from the run folder ``build/stage6`` unless the text or a row names a folder
below it. Timing uses placement parasitics with the clock wires on M5, SS for setup and FF for hold,
5% OCV.

Scan chains
-----------

The 10,919 scan flops (10,743 on ``core_clk``, 176 on ``ring_clk``) are ordered in a serpentine of
4.32 um bands, the ``ring_clk`` flops after the ``core_clk`` flops, and cut into 16 chains of 682 or 683
flops. Only chain 15 passes between the clocks, through the one lockup latch ``scan_lockup_0``. Six
synchronizer first stages lie inside chains and none at an end, so no swap was needed. Legalizing the
latch moved cells by 0.6 um at most and raised HPWL by 1%.

.. code-block:: text

   tclsh scripts/scan_shift.tcl --odb build/stage6/6_stitch.odb --chains build/stage6/scan_chains.txt
   scan_shift: 10919 scan flops in the netlist, 10919 of them in chains
   scan_shift: chains hold 682 to 683 flops
   PASS scan_shift: all 16 chains shift 747 bits with the described length and polarity

The tie net that drove ``scan_out`` keeps other loads, so its cell stays in place.

Clock tree
----------

Cause
~~~~~

The first tree hung each SRAM gate on the input net of the nearest leaf buffer of the ungated register
tree (scratch copy of the script in ``build/stage6/tree``). The tree builder puts the clock gates on its
macro tree and delays the 66 ungated registers to match it, so those leaves arrive late, and the SRAM
clock came at 825.7 ps against 232.5 ps at the earliest register. Hold at FF then missed by 193 ps at
every SRAM address input:

.. code-block:: text

   u_engine.u_context.g_bank[0].u_sram.u_macro/addr_in[4] (fakeram_256x64)  497.47  304.46 -193.01 (VIOLATED)

The setup repair on that tree had not left its first endpoint after ten minutes, and the run was stopped.

Fix
~~~

``flow/cts.tcl`` now hangs each SRAM gate on the net that feeds the nearest register gate. That cut the
hold miss to 139 ps, but the SRAM clock still arrives late (743.6 ps at ``g_bank[3]``), since the gates
themselves hang on delay buffers of the macro tree. The script also bounds the setup repair
(``-max_passes 10 -max_iterations 300``) and writes the tree before repair as ``7_1_tree.odb``, with its
skew and latency reports.

Results
~~~~~~~

======================================= ========= ========== ========= ===========
Step                                    setup WNS setup TNS  hold WNS  hold TNS
                                        SS (ps)   SS (ps)    FF (ps)   FF (ps)
======================================= ========= ========== ========= ===========
stitched placement, ideal clocks        -241.8    -55,602.6  -7.3      -51.3
tree, SRAM gates on a leaf (``tree``)   -339.6    -78,207.6  -193.0    -180,956.9
tree, SRAM gates beside register gates  -339.6    -77,895.7  -139.2    -132,875.9
after setup and hold repair             -204.7    -14,485.8  2.3       0.0
======================================= ========= ========== ========= ===========

The setup repair took WNS to -213.4 ps and TNS to -7,189.3 ps (281 endpoints), resizing 2,296 cells
(2,177 by threshold voltage) and inserting 24 buffers. Hold repair started from 6,488 endpoints at
-257.1 ps with its 10 ps margin, inserted 9,651 hold buffers (5.9% more area) and left no hold
endpoint failing, but setup lost again to 490 failing endpoints. The repaired layout (``7_cts.odb``)
has 121,219 cells, 16,308.3 um2 of cell area and 62% utilization. Its worst register path misses by
183.5 ps:

.. code-block:: text

   u_register_file.updates[31]_reg/D (SDFHx1_ASAP7_75t_L) 1516.93 1700.43 -183.49 (VIOLATED)

The tree itself is far from balanced. It has 1,855 clock and delay buffers. The skew and latency are
as ``report_clock_skew`` and ``report_clock_latency`` print them:

============= ===================== =================== ================ ===============
Clock         Layout                latency (ps)        setup skew (ps)  hold skew (ps)
============= ===================== =================== ================ ===============
``core_clk``  tree, before repair   232.5 to 743.6      465.8            337.6
``core_clk``  after repair          224.9 to 731.0      482.7            358.2
``ring_clk``  tree, before repair   118.6 to 259.6      129.4            -79.5
``ring_clk``  after repair          117.3 to 260.9      128.6            -79.7
============= ===================== =================== ================ ===============

The widest ``core_clk`` pair is ``u_core_reset.distribution_reg`` (ungated, 597.8 ps) against the
clock pin of ``u_estimator.estimator_gate`` (145.1 ps), and the latest sink is an SRAM clock pin.

Building the same tree with ``-no_insertion_delay`` (``build/stage6/tree_noins``) gave 97.9 to
524.0 ps of latency on ``core_clk``, 317.5 ps of setup skew and -144.8 ps of hold, so leaving out the
insertion delays does not cure it. The spread seems to follow the gating depth, which the tree builder
balances only coarsely. That was not traced further.

The clock slew at TT (``scripts/clock_slew.tcl``, placement estimate, both modes) fails on both
layouts, with a worst of 256.7 ps on ``7_1_tree.odb`` (94 pins over) and 254.8 ps on ``7_cts.odb``:

.. code-block:: text

   clock_slew: tt func    16923 pins, worst  254.8 ps at u_engine.u_context.g_bank\[0\].u_gate.gate/GCLK (kit limit 60.0 ps, placement estimate)
   clock_slew: tt func: 97 pins over their limit, worst first:
   FAIL clock_slew: 2 corner and mode pair(s) failed

The pins over the limit are led by the nine SRAM gate outputs and the SRAM clock pins. The SRAM gates
are ``ICGx1`` cells that drive the macro clock pins unbuffered, because those nets were off the tree
while it was built.

Open problems
~~~~~~~~~~~~~

- The worst setup endpoint is ``u_ring_node.u_acknowledge_sync.first_stage_reg/D``, reached from the
  ``scan_mode`` port. The crossing's ``set_max_delay -from [get_clocks core_clk]`` takes in that port,
  whose input delay carries the mean clock arrival, so the path starts at 966.7 ps against a 1,017.25 ps
  limit. The constraint, not the logic, has to change.
- The skew of ``core_clk`` (about 470 ps) has to come down before hold repair makes sense. The gated
  branches need their own balancing.
- The SRAM gates need a larger drive or a buffer on their output after they are hung.
- 9,651 hold buffers follow from that skew. They cost setup at SS, which ends at -204.7 ps.
- The clock slew check was run on placement estimates only, at TT only. SS and FF slew, routing and
  sign-off timing were not run.

Split gates and roots by gating depth
-------------------------------------

Cause
~~~~~

A histogram of the clock arrival at every register of the first tree, sorted by the number of clock
gates above it, showed two causes. Gated subtrees of 3 to 392 registers got 3 to 12 buffer levels of
their own, and the tree builder then delayed the 66 ungated registers behind 16 buffers to match the
deepest of them. And each clock gate adds about 50 ps at SS that the tree builder, which balances the
gates' clock pins like register pins, does not see, so registers behind two gates came about 120 ps
after those behind one. Splitting the gates alone (``build/stage6`` copy, 20 registers a gate) gave
this spread at SS on placement parasitics:

.. code-block:: text

   core_clk registers, no gate      66  arrival 328 to 352 ps
   core_clk registers, one gate   4836  arrival 251 to 338 ps (median 275)
   core_clk registers, two gates  5841  arrival 311 to 435 ps (median 399)

Fix
~~~

``flow/gate_split.tcl`` clones every clock gate down to 16 registers or 4 gates, by recursive bisection
of its sinks' locations, with registers and gates on separate clones, and places each clone at the
centre of its sinks. ``flow/clock_roots.tcl`` gives each clock port three roots, each with its own tree:
gates that drive gates or an SRAM clock, gates that drive registers, and ungated registers. The second
and third roots start behind delay chains, which are lengthened or shortened after the tree is built
until the mean arrival of each group is within 13 ps of the deepest group's. The SRAM gates are on the
first root, so an SRAM clock arrives about one gate delay ahead of the registers.

The tree builder then left the clock pins of the coarse and SRAM gates at up to 401 ps of slew at TT.
Eight trials of the tree stage alone on the stitched placement (scratch folders, not kept) set the rest: ICGx4 and
ICGx5 for the gates, sink clusters of 12 within 30 um, and ``repair_clock_nets -max_wire_length 40``,
which buffered 49 long clock wires. ``configure_cts_characterization -max_slew`` and the macro
clustering options changed nothing.

Results
~~~~~~~

Run ``cts_split_roots`` (``make cts`` on the placement of 06:15, commit 8be4450). Figures are at SS
and FF on placement parasitics, with the clock wires on M5. The clock slew is the placement estimate
of ``scripts/clock_slew.tcl`` with the platform's clock wire resistance, at TT.

.. code-block:: text

   clock_roots: core_clk round 1, mean arrival by gating depth: 0: 356.4 ps 1: 365.8 ps 2: 363.6 ps
   clock_roots: core_clk mid root behind 2 buffers, 2.2 ps from the deepest group
   clock_roots: core_clk late root behind 5 buffers, 7.2 ps from the deepest group

=================================== ============ ============ ============ ============
Step                                setup WNS SS setup TNS SS hold WNS FF  hold TNS FF
=================================== ============ ============ ============ ============
stitched placement, ideal clocks    -32.7        -360.3       -3.4         -24.7
tree, before repair                 -262.5       -12,146.6    -71.7        -38,635.1
after setup and hold repair         -24.2        -180.3       +7.2         0.0
=================================== ============ ============ ============ ============

================================= ================= ==================
Figure                            first tree        split gates, roots
================================= ================= ==================
clock gates                       211               889
hold buffers                      9,651             7,469
clock pins over 60 ps at TT       97                10
worst clock pin slew at TT        254.8 ps          62.8 ps
setup WNS after repair            -204.7 ps         -24.2 ps
================================= ================= ==================

The nine failing setup endpoints are the enables of one gate's nine clones (``_161497_``), whose
enable now fans out nine times; global routing repairs them. The slew estimate still fails on ten gate
clock pins at 60 to 63 ps. ``report_clock_skew`` counts the gates' clock pins as registers and reads
230 ps, so the register arrivals are measured by ``scripts/clock_figures.tcl`` on the final layout.
