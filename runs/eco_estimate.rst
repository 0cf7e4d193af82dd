ECO estimate after Vt swaps
===========================

The ECO stage of run ``release_build`` failed in two ways (Huambo-RBF runs, Release 1.2 build). Its
first round estimated +15.7 ps of setup after the repair and read -28.6 ps once extracted, on the same
endpoint (``_148227_/D``) that had started at -64.3 ps. Its second round then lost the wires of 302
nets that it had not changed, three of them clock nets, and was rejected before routing. Both were
replayed on that run's ``8_route.odb`` with ``flow/eco_rounds.sh`` at 14 threads in a build folder of
its own (run ``eco_estimate``). The rebuild of release 1.2 (run ``release_build2``) reproduced that
database: its synthesis, placement, tree stage, global route and detailed route matched
``release_build`` byte for byte, so the replay and the rebuild's ECO start from the same layout.

Cause of the false estimate
---------------------------

The first round's setup repair resized 17 cells, 15 of them by a Vt swap. A Vt swap keeps the cell's
footprint, so the nets of the swapped cells keep their wires, but the resizer estimates every net of a
cell that it changes again from placement. On those nets the estimate replaced the extracted
parasitics and credited the repair with about 44 ps that the wires do not give. Reading the extracted
parasitics back on every net whose pins and cells the repair left alone showed the real figure:

.. code-block:: text

   after the ECO repair, estimated: setup WNS 15.7 TNS 0.0 ps at SS, hold WNS 9.0 TNS 0.0 ps at FF
   repair pass 1, unchanged nets on their extraction: setup WNS -28.3 TNS -33.7 ps at SS, hold WNS 7.2 TNS 0.0 ps at FF
   repair pass 1, repaired: setup WNS 15.7 TNS 0.0 ps at SS, hold WNS 9.0 TNS 0.0 ps at FF
   repair pass 2, unchanged nets on their extraction: setup WNS 15.7 TNS 0.0 ps at SS, hold WNS 7.2 TNS 0.0 ps at FF

The -28.3 ps read this way is within 0.3 ps of the -28.6 ps that ``release_build`` extracted after
routing. The repair now runs up to two more passes after its first one. Each pass writes the routed
SPEF without the nets that the repair touched (``awk`` over the name map), reads it over the
estimate, and repairs again if setup or hold is under the repair margin. In the replay one more
pass (one cell sized up, one Vt swap) took the endpoint to +15.7 ps on its extraction. After routing,
extraction read +2.7 ps of setup and -1.6 ps of hold on 12 endpoints, against +15.7 ps and +9.0 ps
estimated, so a second cause remained.

Cause of the lost wires
-----------------------

The incremental global route removes the wire of every net that it takes up. The round copied the
wires only after the repair, so a net that lost its wire during the repair had no copy. In the
second round of ``release_build`` these were the 302 nets that the first round had routed. The
copies are now taken before the incremental global route starts, and every net that the repair did
not touch gets its wire back. The restore stops the round if a copy of a surviving net is lost or
changed, and counts the nets that the repair removed. In the replay's first round 32 such nets got
their wires back, and 2 nets were removed by the repair.

Cause of the remaining hold loss
--------------------------------

The worst hold path of the replay's first round ran from a lane register to a working-file register's
``SI`` pin, whose clock comes through ``clkbuf_2_3_0_clknet_root_core_clk_early``. The round had given
that buffer a copy for four loads whose slew came from the wire, and both of its nets could only be
estimated until they were routed. On the round's extracted layout, estimating just those two nets put
the capture clock 27.2 ps earlier at SS (340.6 against 367.7 ps) and turned the path's -1.6 ps into
+16.9 ps. The buffer feeds about a quarter of the early root's registers, so the repair was judging
their hold on a clock that was not there.

A first round that copies clock drivers therefore routes only those copies, with the Vt swaps and the
tie cells, and leaves the timing repair to the second round, which sees the copies' nets extracted.

Clock pins over the limit at TT
-------------------------------

``scripts/clock_slew.tcl`` at TT on the first round's layout found six clock pins over the kit's 60 ps,
two of them register clock pins, which sign-off's own clock check judges:

.. code-block:: text

   clock_slew: tt func    13258 pins, worst   70.0 ps at _148050__split_12/CLK (kit limit 60.0 ps, SPEF)
       _148050__split_12/CLK                                           70.0 ps, limit 60.0 ps
       _148050__split_13/CLK                                           68.2 ps, limit 60.0 ps
       _148050__split_14/CLK                                           66.0 ps, limit 60.0 ps
       u_input_stage.blk_data\[454\]_reg/CLK                           61.7 ps, limit 60.0 ps
       u_input_stage.blk_data\[455\]_reg/CLK                           61.3 ps, limit 60.0 ps
       _148050__split_15/CLK                                           61.1 ps, limit 60.0 ps

The two drivers were the two that the round's Vt swaps had left slow. ``wire10240``, a BUFx6f at SLVT,
drives the four gate clones over 29 um, and all four are slow from the wire (69.3 to 77.1 ps at SS), so
the copy for wire-slow loads, which needs some loads left on the driver, did not apply.
``_148048__split_1``, an ICGx5 at SLVT, drives eight input-stage registers at 54.9 ps from its own pin.
Neither can be swapped further, and a larger cell would move its pins off the clock wires. Each such
driver now gets a copy beside it for the farther half of its loads, a gate's copy on the same enable
and test enable, in the same first round.

Results
-------

============================================ ============= ============ ==========================
Round                                        setup SS      hold FF      other
============================================ ============= ============ ==========================
routed, extracted                            -64.3 ps, 9   +6.6 ps      4 slew limits, 6 slow
                                                                        clock drivers
replay, round 1, estimated after repair      +15.7 ps      +9.0 ps
replay, round 1, extracted                   +2.7 ps       -1.6 ps, 12  3 router attempts
clock round first (commit ad89bb7), round 1  -64.3 ps, 16  -6.9 ps, 7   clock and tie changes only
same, round 2, estimated after repair        +14.9 ps      +9.0 ps      two more passes: +14.8,
                                                                        +9.1 ps
same, round 2, extracted                     +14.8 ps      +6.6 ps      first router attempt
same, round 2, ``eco_check`` session         +14.8 ps      +6.6 ps      worst slew 288.0 ps; margins
                                                                        met
============================================ ============= ============ ==========================

With the clock round first, the second round's extraction came within 0.1 ps of its estimate on setup
and 2.5 ps on hold. That build was not signed off, because its layout kept the six clock pins over
60 ps at TT. The slow drivers' copies (commit 25b5f34) went into the first round of
``release_build2``, whose ECO was run again from the same routed layout.

What is open
------------

In every replay the router stopped twice with DRT-1231 on the ``SE`` pins of two working-file
registers whose nets kept their wires (``storage[2089]``, ``storage[1135]``), also in the round that
changed only 31 cells, so each first round took three attempts of about 12 minutes. The cause inside
the router was not found.
