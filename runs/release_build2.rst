Release 1.2 rebuild
===================

Run ``release_build2`` is the second clean build of release 1.2. ``make signoff SIGNOFF_FLAGS=--record``
started at 12:37 on a clean clone of commit e80d2ad, with an empty ``build/`` and an empty HOME, at the
Makefile's default thread counts (14 and 14).

Stages to detailed routing
--------------------------

Synthesis, the floorplan, the grid, scan, placement, stitching, the tree stage, global routing and
detailed routing ran once from that commit and took 1 h 32 min. Their databases matched those of
``release_build`` byte for byte (``1_synth.v``, ``5_place.odb``, ``6_stitch.odb``, ``7_cts.odb``,
``8_1_grt.odb`` and ``8_route.odb``, compared with ``cmp``), so the flow repeats at a fixed thread
count up to the routed layout, detailed routing included.

================================ ============ ============ =========== ================================
Stage                            setup WNS SS setup TNS SS hold WNS FF other
================================ ============ ============ =========== ================================
tree, before repair              -259.2       -6,087.1     -93.8
tree, after repair               -28.0        -143.0       +9.4        7,883 hold buffers, 159 clock
                                                                       buffers, 1,021 gates after the
                                                                       split
global route, after repair       -3.1         -3.1         +13.2       10,511 hold buffers, 100,182
                                                                       cells, no overflow
detailed route, extracted        -64.3        -137.2       +6.6        0 violations in 26.4 min,
                                                                       4 slew limits
================================ ============ ============ =========== ================================

ECO
---

The ECO stage ran three times on that routed layout, each time after a change to the ECO scripts, and
each time the make ran no earlier stage again. The first two are described in Huambo-RBF runs, ECO
estimate after Vt swaps. For the second and third, the build folder was copied with its databases and
fingerprints into a clone at the later commit, so the first one could finish beside them.

================================================ ========== ========== ====================================
Commit and round                                 setup SS   hold FF    result
================================================ ========== ========== ====================================
ad89bb7, round 1 (clock and tie changes only)    -64.3 ps   -6.9 ps    rejected as worse, handed on
ad89bb7, round 2                                 +14.8 ps   +6.6 ps    margins met; six clock pins over
                                                                       60 ps at TT, so not released
25b5f34, round 1 (with the slow drivers' copies) -64.5 ps   -10.6 ps   rejected as worse, handed on;
                                                                       worst clock pin 56.5 ps at TT
25b5f34, round 2                                 +7.4 ps    +8.0 ps    under the 8 ps closing margin
25b5f34, rounds 3 and 4                          +7.4 ps    +8.0 ps    no endpoint failing, so no repair;
                                                                       stopped by hand
d319be8, rounds 1 and 2                          as 25b5f34            the same databases again
d319be8, round 3                                 +14.9 ps   +9.0 ps    margins met, 4 cells added,
                                                                       8 nets rerouted
================================================ ========== ========== ====================================

In the second round of commit 25b5f34 the repair estimated +14.0 ps of setup, also on the unchanged
nets' extraction, and extraction after routing read +7.4 ps on a path from ``snap_tag[2]`` to the
enable of an input-stage gate clone (``_148041__split_7/ENA``). The ECO then repaired only a layout with
a failing endpoint, so rounds 3 and 4 changed nothing. Commit d319be8 also repairs a layout that is
under the closing margins. Its third round estimated +14.9 ps and +9.0 ps, and extraction after
routing and the stage's own check of the written database read the same:

.. code-block:: text

   eco_check: 9_3_eco: setup WNS 14.9 ps at SS, hold WNS 9.0 ps at FF, worst slew 288.0 ps against a limit of 320.0 ps; margins met
   eco: 9_3_eco.odb meets the margins and goes on as 9_eco.odb

Each first round took three router attempts (DRT-1231 on the ``SE`` pins of ``storage[2089]`` and
``storage[1135]``), about 40 minutes. The build of commit ad89bb7 went on to sign-off, which failed only
in ``clocks`` (``u_input_stage.blk_data[454]_reg/CLK`` at 61.8 ps at TT, 2 of 10,747 pins over), with
setup at +15.8 ps and hold at +7.2 ps.
