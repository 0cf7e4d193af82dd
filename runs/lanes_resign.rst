Release 1.2 signed off again on the mended sequencer and engine
===============================================================

At ``LANES`` = 4 and 5 the sequencer left unstored word bits that those schedules set, and the engine
kept a reciprocal square root select for lanes 0 and 1 only. From commit e633a65 both take these facts
from the schedule package, which the generator writes with the ROM of the configured lane count. At
``LANES`` = 3 the package gives the lists that the RTL had hard-wired, so synthesis of the changed RTL
gave release 1.2's netlist byte for byte (``1_synth.v`` MD5 f4a67c35d5e13444cb91be1a1515406f). The
patched synthesis of release 1.3 is unchanged too: ``build/eco/ctx_clear/synth/1_synth.v`` (MD5
efb9188775526286b8670e9d5ea42c60) and, after ``keep_names.py``, ``build/eco/ctx_clear/flow/1_synth.v``
(MD5 21172b1fddc59e2e8fd99a382f57fbe8) are equal when made from commits 027c661 and e633a65.

Run ``lanes_resign`` then rebuilt release 1.2 from a clean clone of commit e633a65, with an empty
``build/`` and an empty HOME, by

.. code-block:: text

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> make signoff-1.2

with the Makefile's defaults (14 threads), from 20:27 to 23:38 on 2026-12-28 (191 min, with the CI run
of commit 7eaf337 beside it for 13 min). No stage was run by hand, and no stage ran twice.

Databases and views
-------------------

Every database, netlist, timing model, SDC file and the LEF equal the MD5 sums of ``release_rebuild2``
(Huambo-RBF runs, Release 1.2 in one make): ``1_synth.v``, ``5_place.odb``, ``6_stitch.odb``,
``7_cts.odb``, ``8_1_grt.odb``, ``8_route.odb``, ``9_eco.odb``, ``10_final.odb``, ``10_final.v``,
``huambo_rbf.lef``, ``huambo_rbf.v``, ``huambo_rbf_physical.v``, the six Liberty models and both SDC
files. The GDS and SPEF carry their date and were not compared. The ECO's rounds read as in that run:

.. code-block:: text

   eco_check: 9_1_eco: setup WNS -64.3 ps at SS, hold WNS 6.6 ps at FF, worst slew 602.2 ps against a limit of 320.0 ps; margins not met: setup under 8 ps, slew within 0 ps of its limit
   eco_check: 9_2_eco: setup WNS 7.4 ps at SS, hold WNS 8.0 ps at FF, worst slew 288.0 ps against a limit of 320.0 ps; margins not met: setup under 8 ps

and the third round met the margins (``9_3_eco.odb`` equal to ``9_eco.odb``, MD5 dadc330e…).

Sign-off
--------

The sign-off run compared the record that ``release_build2`` wrote, on the changed RTL:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_update_interval_cycles=286 bench_steady_start_ns=3987.3 bench_steady_end_ns=18391 bench_latency_cycles=285 synth_cells=83093 die_area_um2=35928 core_area_um2=35091 cell_area_um2=14388 wire_length_um=7.5959e+05 power_mw=28.337 period_ns=1.0172 setup_slack_ns=0.015756 hold_slack_ns=0.007423 timed_endpoints=47596 exceptions=15 excepted_endpoints=1685 max_delays_ns=11.017 latency_spread_cycles=0
   SIGNOFF PASS huambo_rbf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: 0 failed, 0 open

The clone stood outside the project's folder, where the command finds no lock to compare, so ``lock``
was not applicable there. ``signoff run signoff/huambo_rbf.toml --only lock`` in the project's
checkout of the same commit passed (3 of 3 items). The own checks gave release 1.2's figures: idle
14.42% and quarter rate 32.30% of 17.424 mW, 99.34% of flip-flops gated, ``core_clk`` skew 103.4, 74.8
and 64.1 ps at SS, TT and FF, 16 chains of 671 or 672 shifted. The tree stage's own clock slew
estimate failed at TT, as it does in every release build, where the Makefile ignores it (40 pins over
60 ps, worst 76.9 ps, before routing).

Release 1.3 on the same build
-----------------------------

Once the release 1.2 make had reached its sign-off, ``make signoff`` (release 1.3) ran in the same clone
and build folder, with the same environment, from 23:27 to 01:02 (95 min, beside the release 1.2
sign-off for its first 11 min). It reran no stage of release 1.2. The insert stopped once with DRT-1231
at ``u_engine.u_context.read_exponent\[4\]_reg/SI`` and routed clean on its second attempt, and one ECO
round met the margins, as in run ``release13_build``:

.. code-block:: text

   eco_check: 9_1_eco: setup WNS 14.9 ps at SS, hold WNS 9.1 ps at FF, worst slew 285.6 ps against a limit of 320.0 ps; margins met
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS huambo_rbf-ctx_clear: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS count_cells: 66 logic and scan cells (limit 400), none of release 1.2 removed or moved
   own checks: 0 failed, 0 open

The record compared was the one that ``release13_build`` wrote, so every figure of the sign-off equals
that run's (setup +15.6 ps, hold +7.6 ps, 83,258 synthesized cells, 28.35 mW). The own checks gave idle
14.45% and quarter rate 32.32% of 17.434 mW, 99.31% of flip-flops gated, and 16 chains of 671 or 672
shifted. ``signoff run signoff/huambo_rbf-ctx_clear.toml --only lock`` in the project's checkout passed
(2 of 2 items).

Not checked
-----------

- ``signoff run --release`` was not run on this build, for either release.
- The ECO's databases were compared by their figures, not by MD5 sums, since ``release13_build``'s
  databases are gone.
- The bench and the layout are at ``LANES`` = 3 only. At 4 and 5 lanes the engine alone was run
  against the cycle model (``make engine-test``).
