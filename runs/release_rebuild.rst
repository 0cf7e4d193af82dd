Release 1.2 in one make
=======================

Two runs built release 1.2 once more, each in one go, from a clean clone of commit 8a7e8b3 with an
empty ``build/`` and an empty HOME. Each make was started as

.. code-block:: text

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff

with the Makefile's defaults (14 threads, 14 for detailed routing) and no other setting. No stage was
run by hand, and no stage ran twice.

Run ``release_rebuild`` ran from 18:34 to 21:37 on 2026-12-27 and ended with exit status 0, after
183 min on 15 cores. ``signoff run --release`` then started on its build and was cut off at the
mutants check when the machine restarted. The build folder was gone after the restart, so that run
has no ``--release`` verdict.

Run ``release_rebuild2`` made the same make again on a fresh clone, from 22:15 on 2026-12-27 to
01:46, with exit status 0 after 211 min, and ``signoff run --release`` ran on its build after it.

Stages
------

Times are those of the stage logs. ``release_rebuild``'s databases and views were compared with
``release_build2``'s by ``cmp``. Those two builds were lost in the restart, so ``release_rebuild2``
was compared by its figures, and the MD5 sums of its databases and views are given below for a later
rebuild to compare.

======================================= ============ ============ ==========================================
Stages                                  Time,        Time,        Result
                                        first run    second run
======================================= ============ ============ ==========================================
synthesis to the tree stage             20 min       21 min       ``1_synth.v`` to ``7_cts.odb`` equal to
                                                                  ``release_build2``'s byte for byte in the
                                                                  first run; the tree stage's figures equal
                                                                  in the second (7,883 hold buffers, setup
                                                                  -28.0 ps, hold +9.4 ps after repair)
global routing                          21 min       22 min       ``8_1_grt.odb`` equal byte for byte; in
                                                                  the second run -3.1 ps, +13.2 ps and
                                                                  10,511 hold buffers after repair
detailed routing                        21 min       24 min       ``8_route.odb`` equal byte for byte
ECO, three rounds                       58 min       67 min       ``9_1_eco_failed.odb``, ``9_2_eco.odb``,
                                                                  ``9_3_eco.odb`` and ``9_eco.odb`` equal
                                                                  byte for byte; equal checks in both runs
final stage and GDS                     3 min        4 min        ``10_final.odb`` and ``10_final.v`` equal
                                                                  byte for byte; ``10_final.spef`` and
                                                                  ``10_final.gds`` differ only in their
                                                                  date fields
views and their checks                  26 min       26 min       LEF, the six Liberty models, both SDC files
                                                                  and both netlists equal byte for byte;
                                                                  the model check below in the second run
sign-off and the own checks             34 min       47 min       as below
======================================= ============ ============ ==========================================

The ECO's rounds read as in ``release_build2``, in both runs:

.. code-block:: text

   eco_check: 9_1_eco: setup WNS -64.3 ps at SS, hold WNS 6.6 ps at FF, worst slew 602.2 ps against a limit of 320.0 ps; margins not met: setup under 8 ps, slew within 0 ps of its limit
   eco_check: 9_2_eco: setup WNS 7.4 ps at SS, hold WNS 8.0 ps at FF, worst slew 288.0 ps against a limit of 320.0 ps; margins not met: setup under 8 ps
   eco_check: 9_3_eco: setup WNS 14.9 ps at SS, hold WNS 9.0 ps at FF, worst slew 288.0 ps against a limit of 320.0 ps; margins met
   eco: 9_3_eco.odb meets the margins and goes on as 9_eco.odb

In each run the first round stopped twice with DRT-1231 on the ``SE`` pins of ``storage[2089]`` and
``storage[1135]`` and took three router attempts, 23 minutes in the first run and 30 in the second.
The views' model check of the second run read as follows. Its largest difference, 3.76 ps, is the one
that ``release_build2`` records:

.. code-block:: text

   PASS check_liberty: largest differences ss -0.00 ps, tt -0.00 ps, ff 0.00 ps, and with BUFx2_ASAP7_75t_R and 20 fF ss -3.14 ps, tt -3.76 ps, ff 2.99 ps, within 5 ps; SDC func and shift read alone

Sign-off
--------

Each make's sign-off run compared the record that ``release_build2`` had written:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks: 0 failed, 0 open

In the first run its figures line and every FIGURE and PASS line of the own checks equal those of
``release_build2`` (compared with ``diff``). In the second run the figures line reads

.. code-block:: text

   figures: bench_update_interval_cycles=286 bench_steady_start_ns=3987.3 bench_steady_end_ns=18391 bench_latency_cycles=285 synth_cells=83093 die_area_um2=35928 core_area_um2=35091 cell_area_um2=14388 wire_length_um=7.5959e+05 power_mw=28.337 period_ns=1.0172 setup_slack_ns=0.015756 hold_slack_ns=0.007423 timed_endpoints=47596 exceptions=15 excepted_endpoints=1685 max_delays_ns=11.017 latency_spread_cycles=0

and the own checks give the figures of ``release_build2`` (idle 14.42% and quarter 32.30% of
17.424 mW, ``core_clk`` skew 103.4, 74.8 and 64.1 ps at SS, TT and FF, the worst clock-network pin
56.5 ps at TT, 16 chains shifted). ``signoff run signoff/huambo_rbf.toml --release -j 14 --out
build/signoff_release`` then ran on the same build, from 01:46 to 02:25, in 39 min:

.. code-block:: text

   SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So every figure of ``release_build2`` (Huambo-RBF runs, Release 1.2 rebuild) is also a figure of these
runs, and ``runs/signoff.csv`` stays as that run wrote it.

MD5 sums
--------

These are the sums of ``release_rebuild2``'s databases and views. The GDS and SPEF files carry their
date, so their sums change from run to run.

.. code-block:: text

   f4a67c35d5e13444cb91be1a1515406f  1_synth.v
   09dac72f4f46dd6beb7f8198aaaea978  5_place.odb
   00b30c3fea1a2507b326c18d6dfa9746  6_stitch.odb
   a2ac6f5e7867a217f74c383fae2e6ce2  7_cts.odb
   0df45ea7e5a098015393759d811ee85c  8_1_grt.odb
   5cdb1c15e2dada3db2b785b44cdd6fca  8_route.odb
   dadc330ea98071ba0d8b00815c000e0c  9_eco.odb
   49d4b9783eb356822793d80db0f49676  10_final.odb
   9e3bbff45c557a3bde5d2ffe74214112  10_final.v
   90452965f355e00059b707f168dc752d  views/huambo_rbf.gds
   81de5fe9f7b6fb7bfdeb3d02d286f95e  views/huambo_rbf.lef
   b15a0a773cd0e3b83bb74e1928916f74  views/huambo_rbf.spef
   7c7eb3544f6c2dd55023b11da7c15ffd  views/huambo_rbf.v
   c8e1faca5a6c77b499b3714850ba9b81  views/huambo_rbf_ff.lib
   2589e3f6403d5d7b25b1f4871fb23bb0  views/huambo_rbf_ff_early.lib
   0c8abb12646d13026b38bd6dc91901a8  views/huambo_rbf_func.sdc
   6828aed8c1414f48cfb73f3cd128c535  views/huambo_rbf_physical.v
   f071d49bccc6d0ef37099b461d6f3874  views/huambo_rbf_shift.sdc
   19127f63f5f70509dd0f184784039811  views/huambo_rbf_ss.lib
   b3fae270f31d24b42d36bc368782bb9b  views/huambo_rbf_ss_early.lib
   3de2630d293b828f44ec27d1e1d07f38  views/huambo_rbf_tt.lib
   c4e1cca1dce4c09f4e976d0d8907b0df  views/huambo_rbf_tt_early.lib

Not checked
-----------

- The databases of ``release_rebuild`` were compared with ``release_build2``'s, not read again. Those
  of ``release_rebuild2`` were compared by the stage figures, the ECO and view checks and the sign-off
  and own checks' figures only, since the earlier builds were lost.
- The stage reports of these runs were not compared line by line beyond those checks and figures.
- The runs' logs and databases are not in the repository.
