Scan stitching and first clock tree
===================================

The three-lane placement (``5_place.odb`` of the main flow as it stood at 03:02, copied into
``build/stage6``) was stitched with ``flow/stitch.tcl`` and given a clock tree with ``flow/cts.tcl``.
Every figure below comes from the run folder ``build/stage6`` unless a row names another folder. Timing
uses placement parasitics with the clock wires on M5, SS for setup and FF for hold, 5% OCV.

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

The tie cell that drove ``scan_out`` also drives other constant inputs, so it stays in place.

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
themselves hang on delay buffers of the macro tree. The script also bounds
the setup repair (``-max_passes 10 -max_iterations 300``). It also writes the tree before repair as
``7_1_tree.odb``, with its skew and latency reports.

Results
~~~~~~~

======================================= ========= ========== ========= ===========
Step                                    setup WNS setup TNS  hold WNS  hold TNS
                                        SS (ps)   SS (ps)    FF (ps)   FF (ps)
======================================= ========= ========== ========= ===========
stitched placement, ideal clocks        -241.8    -55,602.6  -7.3      -51.3
tree, SRAM gates on a register leaf     -339.6    -78,207.6  -193.0    -180,956.9
tree, SRAM gates beside register gates  -339.6    -77,895.7  -139.2    -132,875.9
after setup repair                      -213.4    -7,189.3   see below see below
======================================= ========= ========== ========= ===========

The setup repair resized 2,296 cells (2,177 by threshold voltage), inserted 24 buffers and left 281
endpoints failing. Hold repair then started from 6,488 failing endpoints, -257.1 ps and -157,072 ps of
TNS with its 10 ps margin.

The tree itself is far from balanced (``7_1_tree``, 1,855 clock and delay buffers, 104,056 cells,
15,053.5 um2 of cell area):

========================= ============ ============ ================================
Clock                     latency (ps) skew (ps)    worst pair
========================= ============ ============ ================================
``core_clk``              232.5-743.6  465.8 setup  ``u_core_reset.distribution_reg``
                                                    against ``u_estimator.estimator_gate``
``ring_clk``              118.6-259.6  129.4 setup  within ``u_ring_node``
========================= ============ ============ ================================

Building the same tree with ``-no_insertion_delay`` (``build/stage6/tree_noins``) gave 97.9 to
524.0 ps of latency on ``core_clk``, 317.5 ps of setup skew and -144.8 ps of hold, so the latency
balancing is not the cause. The spread follows the gating depth, which the tree builder balances
only coarsely.

The clock slew at TT on ``7_1_tree.odb`` (``scripts/clock_slew.tcl``, placement estimate, both modes)
fails:

.. code-block:: text

   clock_slew: tt func    16923 pins, worst  256.7 ps at u_engine.u_context.g_bank\[0\].u_gate.gate/GCLK (kit limit 60.0 ps, placement estimate)
   FAIL clock_slew: 2 corner and mode pair(s) failed

94 pins are over the limit, led by the nine SRAM gate outputs and the SRAM clock pins. The SRAM gates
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
- Hold after repair, the skew and latency after repair and the final slew were not measured in this run
  (see the note on the hold repair in the run log ``build/stage6/logs/7_cts.log``).
