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

Final layout and sign-off
-------------------------

The final stage read +14.9 ps of setup at SS and +9.0 ps of hold at FF, with 100,392 placed cells and
10,688 hold buffers. ``make views`` fitted the models at three points, and its checks passed: the LEF
agrees with the DEF, and the models came within 0.00 ps of the flat timing at the hand-off SDC's point
and within 3.76 ps with a ``BUFx2_ASAP7_75t_R`` on every input and 20 fF on every output. The sign-off
command, with the own checks beside it, ended the make at 17:37, 1 h 53 min after it resumed for the
third ECO run:

.. code-block:: text

   SIGNOFF PASS huambo_rbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: 0 failed, 0 open

``signoff run signoff/huambo_rbf.toml --release --out build/signoff_release`` then ran on the same build,
with the record that the first run had written, from 17:35 to 18:07:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================================== ===================== =====================================
Figure                                      ``clean_chain_ends``  ``release_build2``
=========================================== ===================== =====================================
setup SS, hold FF (sign-off)                +13.2, +3.8 ps        +15.8, +7.4 ps
worst data slew SS                          314.6 ps              288.0 ps
register clock-pin slew TT (``clocks``)     59.7 ps               54.3 ps
every clock-network pin, TT (own script)    under 60 ps           56.5 ps at worst
port-register skew SS                       31.3 ps               32.0 ps
``core_clk`` skew SS, TT, FF (own script)   131.3, 98.2, 79.3 ps  103.4, 74.8, 64.1 ps
``core_clk`` skew (sign-off's figure)       124.8 ps in a rebuild 95.2 ps
placed cells, hold buffers                  106,855, 10,399       100,392, 10,688
wire length                                 880,612 um            759,594 um
idle, quarter rate of full load             14.38%, 32.32%        14.42%, 32.30% of 17.424 mW
=========================================== ===================== =====================================

The sign-off figure for the skew of ``clean_chain_ends`` is not in the records. The one given is that of the
clean rebuild ``release_check`` (Huambo-RBF runs, Clean rebuild of release 1.1).

The slow drivers' copies took the register spread at SS from 115.2 ps on the layout of commit ad89bb7's
ECO to 103.4 ps, and the worst clock pin at TT from 70.0 to 56.5 ps. The idle power stayed at 2.513 mW,
since the tree above the coarse gates still runs when the block idles, 2.117 mW in its 231 buffers.

Not checked
-----------

- This run made no ``make signoff`` in one go from an empty build folder. Runs ``release_rebuild``
  and ``release_rebuild2`` did that later, on commit 8a7e8b3. The first rebuilt this run's layout byte
  for byte, and the second gave its figures (Huambo-RBF runs, Release 1.2 in one make).
- The third ECO run overwrote the databases of the second, after rebuilding its first two rounds
  identically (equal reports and logs). The logs of the ECO runs are not in the repository.
