Huambo-RBF power
================

Huambo-RBF runs its update engine, estimator and input and output stages from ``core_clk`` at
983.04 MHz, each unit behind a coarse clock gate, and its ring node from ``ring_clk`` at 122.88 MHz. Its
power is measured at the typical corner (TT) in three workloads. At full load the block takes snapshot
blocks back to back while loopback calibration runs. Idle means configured with no traffic. At a quarter
of the full update rate the estimator is idle. The standard-cell power when idle must stay at or below
15% of the full-load power, and at a quarter of the rate at or below 40%. This note describes how the
figures are made and gives them for the final layout of run ``release_build2``, release 1.2.

Activity windows
----------------

The activity comes from the testbench itself, run on the final netlist. ``scripts/power_ratio.tcl``
builds a gate-level simulation of the netlist with Verilator and runs the bench runs ``workload``,
``idle`` and ``quarter`` (Huambo-RBF verification plan, section Runs). Each of them prints its steady
window as ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns``. The script runs each bench run once
in full, which must end with ``BENCH PASS``, reads the window, and runs it again to record the activity
of that window in SAIF.

============ ============ ==================================================================================
Workload     Bench run    Window
============ ============ ==================================================================================
Full load    ``workload`` Opens after the configuration and the first calibration, closes when the last of
                          48 blocks sent back to back has left the block. Loopback runs throughout.
Idle         ``idle``     Opens when ``snap_ready`` rises after the configuration and lasts 10,000
                          ``core_clk`` cycles with no snapshot, loopback or ring traffic.
Quarter rate ``quarter``  Opens when ``snap_ready`` rises after the configuration and the choice of a manual
                          coefficient set. It holds 12 blocks, each started 4 x 286 cycles after the one
                          before, and closes when the last has left. The estimator receives no samples.
============ ============ ==================================================================================

In run ``release_build2`` the own check ``power_ratio`` recorded these windows on the final netlist, and
every pin of the netlist took its activity from them. All three bench runs passed on that netlist.

============ ============ ================= =========== ==================
Workload     Bench run    Window (ns)       Length (ns) Annotated pins (%)
============ ============ ================= =========== ==================
Full load    ``workload`` 3987.3 to 18390.8 14403.5     100.0
Idle         ``idle``     1286.3 to 11466.3 10180.0     100.0
Quarter rate ``quarter``  2506.9 to 16490.2 13983.3     100.0
============ ============ ================= =========== ==================

Groups and units
----------------

``scripts/power_report.tcl`` gives the power of each workload by group and by unit, and both ratios
against their limits. It runs ``scripts/power_ratio.tcl`` with ``--instances 1``, which writes the power
of every instance and the netlist's connections from the same OpenSTA sessions that give the ratios. It
reads the typical Liberty, the functional SDC with propagated clocks and the SPEF. The groups split the
standard-cell power as follows.

=================== =======================================================================================
Group               What it holds
=================== =======================================================================================
clock network       internal and switching power of the clock gates and of the clock tree's buffers and
                    inverters, the cells whose every output carries a clock, with the clock nets they drive
registers           internal and switching power of the flip-flops and the scan lockup latch, their clock
                    pins included
combinational logic internal and switching power of every other standard cell, repair and hold buffers
                    included
leakage             leakage of every standard cell, whatever its group
=================== =======================================================================================

OpenSTA's ``report_power`` keeps each group's leakage within the group. Here it has a group of its own,
and the first three groups hold dynamic power only. The script checks that the instances add up to the
groups of ``report_power`` in every run.

Synthesis flattens the design before it maps the logic, so only the registers and a few named cells keep
their instance path. The script assigns every standard cell to one row by these rules, in this order.

#. A cell in the clock network other than a clock gate goes to the clock tree buffers. A cell named
   ``hold*`` goes to the hold buffers, a cell named ``place*``, ``rebuffer*``, ``wire*``,
   ``max_length*``, ``load_slew*``, ``input*`` or ``output*`` to the other repair and port buffers, and
   the ``scan_en`` buffers and the lockup latch to their own row.
#. Any other cell whose instance path lies in a unit belongs to that unit, clock gates aside. The units are the lanes
   (``u_engine.g_lane[N]``), the reciprocal square root (``u_engine.u_rsqrt``), the working file
   (``u_engine.u_working_file``), the estimator (``u_estimator``), the input stage (``u_input_stage``), the
   output stage (``u_output_stage``), the sequencer (``u_engine.u_sequencer``) and the ring node
   (``u_ring_node``). The register file (``u_register_file``) and the context memory logic
   (``u_engine.u_context``) have rows in the rest, and any other path goes to the engine and top-level
   control.
#. A cell without a path goes to the unit that drives most of its data inputs. The clock, scan enable and
   scan inputs of registers do not count. The snapshot inputs count for the input stage, the loopback
   inputs for the estimator and the ring inputs for the ring node. The assignment spreads in waves from the
   registers and ports, so a cell joins the nearest unit upstream.
#. A cell that no unit drives, such as a tie cell, goes to the unit of most of its loads.
#. A clock gate goes to the unit whose registers it clocks, through the buffers and gates below it. The
   SRAM port gates go with their SRAMs to the context memory logic.

The buffers of rule 1 are assigned by rule 3 as well, and a separate table gives them by driving unit.
The rules attribute the glue logic between units to the unit that drives it. Run ``release_build2``
synthesized the design anew, and its synthesis report counts 3,565 generic cells at the level of
``u_engine`` itself, 12 of them flip-flops. The engine and top-level control row holds 573 cells, so
most of the engine's own logic is counted in the units whose registers feed it. Read the unit
figures as an attribution, and the group figures as exact.

Results on the final layout
---------------------------

The figures below come from the final netlist and SPEF of run ``release_build2`` at TT, with the
activity that its own check ``power_ratio`` recorded. The SRAM rows are estimates, as explained in the
section SRAMs and IR drop below.

============================ ========= ====== ============
Group (mW)                   Full load Idle   Quarter rate
============================ ========= ====== ============
clock network                4.345     2.254  2.721
registers                    3.748     0.087  0.876
combinational logic          9.212     0.005  1.900
leakage                      0.119     0.167  0.131
standard cells               17.424    2.513  5.628
SRAMs, estimate (9 x 1.5 mW) 13.500    13.500 13.500
total, estimate              30.924    16.013 19.128
============================ ========= ====== ============

Leakage depends on the state of each cell's inputs, which the activity gives, and is higher when idle
(0.167 mW) than at full load (0.119 mW). Both ratios are of standard-cell power and pass.

============ =================== ====================== ========= ======
Workload     Standard cells (mW) Share of full load (%) Limit (%) Result
============ =================== ====================== ========= ======
Idle         2.513               14.42                  15.0      pass
Quarter rate 5.628               32.30                  40.0      pass
============ =================== ====================== ========= ======

By unit, run ``release_build2`` gives the following.

======================================= ====== ============== ========= ================= ================
Unit                                    Cells  Full load (mW) Idle (mW) Quarter rate (mW) Idle of full (%)
======================================= ====== ============== ========= ================= ================
lane 0                                  7272   2.340          0.018     0.613             0.8
lane 1                                  7239   1.846          0.016     0.481             0.9
lane 2                                  7185   1.517          0.018     0.399             1.2
reciprocal square root                  22380  1.116          0.057     0.302             5.1
working file                            15220  3.029          0.057     0.824             1.9
estimator                               10511  2.379          0.066     0.066             2.8
input stage                             7288   0.251          0.048     0.098             19.0
output stage                            624    0.010          0.005     0.006             46.9
sequencer                               2408   0.624          0.020     0.178             3.3
ring node                               709    0.017          0.016     0.016             98.9
rest, register file                     1236   0.020          0.018     0.018             91.3
rest, context memory logic              1312   0.034          0.026     0.029             77.3
rest, engine and top-level control      573    0.030          0.015     0.018             50.1
rest, clock tree buffers                231    2.117          2.117     2.117             100.0
rest, hold buffers                      10688  0.278          0.002     0.042             0.7
rest, other repair and port buffers     4920   1.815          0.012     0.418             0.7
rest, scan enable tree and lockup latch 580    0.001          0.001     0.001             100.0
rest, unassigned                        16     0.000          0.000     0.000             100.0
standard cells                          100392 17.424         2.513     5.628             14.4
======================================= ====== ============== ========= ================= ================

The lanes differ because the schedule ROM starts 170 operations an update in lane 0, 135 in lane 1 and
106 in lane 2. The 16 unassigned cells are the buffers that the stitch stage puts on the scan inputs
(``scan_in_buffer_0`` to ``scan_in_buffer_15``). They lie on the paths from the scan inputs to the first
flip-flop of each chain, which no unit drives and whose loads count for no unit.

At full load the hold buffers take 0.278 mW and the other repair and port buffers 1.815 mW. Of these
2.093 mW, 0.799 mW lie on the nets that the working file drives.

============================ ===== ============== ========= =================
Driving unit                 Cells Full load (mW) Idle (mW) Quarter rate (mW)
============================ ===== ============== ========= =================
lane 0                       442   0.246          0.000     0.062
lane 1                       397   0.199          0.000     0.050
lane 2                       481   0.169          0.001     0.043
reciprocal square root       2078  0.120          0.002     0.030
working file                 3510  0.799          0.005     0.207
estimator                    2785  0.311          0.002     0.002
input stage                  3168  0.052          0.001     0.014
output stage                 376   0.002          0.000     0.001
sequencer                    659   0.183          0.001     0.048
ring node                    213   0.000          0.000     0.000
register file                298   0.000          0.000     0.000
context memory logic         899   0.004          0.000     0.001
engine and top-level control 194   0.008          0.001     0.002
unassigned                   108   0.000          0.000     0.000
============================ ===== ============== ========= =================

The 108 unassigned buffers lie on the paths from the scan inputs and in the ``scan_en`` tree, whose loads
count for no unit.

Release 1.3
-----------

Release 1.3 adds the context clear's 66 cells and the ECO's 15 buffers to release 1.2's layout (run
``release13_build``). Its own check ``power_ratio`` on the final netlist and SPEF of that run, with the
same bench runs and windows, gave the figures below. The clear's three flip-flops are not behind a clock
gate, so they toggle their clock pins in idle too.

============ ================================ ================================ =========
Workload     Release 1.2, ``release_build2``  Release 1.3, ``release13_build`` Limit (%)
             (mW, % of full load)             (mW, % of full load)
============ ================================ ================================ =========
Full load    17.424                           17.434
Idle         2.513, 14.42                     2.520, 14.45                     15.0
Quarter rate 5.628, 32.30                     5.635, 32.32                     40.0
============ ================================ ================================ =========

The group and unit tables below are release 1.2's and were not made again for release 1.3.

Idle power
----------

The clock tree dominates idle power. Its 231 buffers and inverters stand above the coarse gates, so they
toggle whether or not a unit works, and they take 2.117 mW of the 2.513 mW. The clock gates themselves
add 0.139 mW, 0.027 mW of it in the working file, whose own gate now keeps its finer gates still (0.148 mW
in release 1.1). Registers take 0.087 mW and leakage 0.167 mW.

======================================= ============= ========= ============= ======= =====
Unit, idle (mW)                         Clock network Registers Combinational Leakage Total
======================================= ============= ========= ============= ======= =====
lane 0                                  0.005         0.000     0.000         0.013   0.018
lane 1                                  0.004         0.000     0.000         0.013   0.016
lane 2                                  0.005         0.000     0.000         0.013   0.018
reciprocal square root                  0.015         0.000     0.001         0.041   0.057
working file                            0.027         0.000     0.001         0.029   0.057
estimator                               0.024         0.023     0.000         0.019   0.066
input stage                             0.023         0.011     0.000         0.013   0.048
output stage                            0.002         0.001     0.000         0.001   0.005
sequencer                               0.003         0.014     0.000         0.003   0.020
ring node                               0.002         0.013     0.000         0.001   0.016
rest, register file                     0.010         0.006     0.000         0.002   0.018
rest, context memory logic              0.018         0.006     0.000         0.002   0.026
rest, engine and top-level control      0.002         0.011     0.000         0.002   0.015
rest, clock tree buffers                2.115         0.000     0.000         0.002   2.117
rest, hold buffers                      0.000         0.000     0.000         0.002   0.002
rest, other repair and port buffers     0.000         0.000     0.001         0.010   0.012
rest, scan enable tree and lockup latch 0.000         0.000     0.000         0.001   0.001
rest, unassigned                        0.000         0.000     0.000         0.000   0.000
standard cells                          2.254         0.087     0.005         0.167   2.513
======================================= ============= ========= ============= ======= =====

In run ``signoff_copies`` the idle share was 13.68%, with 2.416 of 17.659 mW. Run ``signoff_trim``
rebuilt the layout with a clock tree that halves clock gates whose registers span more than 45 um and
upsizes slow clock drivers (Huambo-RBF runs, Clock gates split by span). Its idle share rose to 14.62%,
with 2.603 of 17.811 mW, and its quarter-rate share was 32.48%. Its clock tree had 201 buffers and took
2.032 mW when idle. Run ``signoff_eco2`` kept that tree, and its ECO copied two clock drivers for loads
that their wires made slow, so that its tree had 203 buffers and took 2.049 mW when idle (Huambo-RBF
runs, Two-round ECO on the routed layout of signoff_trim). Run ``clean_chain_ends`` built its tree anew
on its own placement, and its ECO copied no clock driver (Huambo-RBF runs, Clean rebuild with port
registers at the chain ends). That tree had 186 buffers and took 1.972 mW when idle, 0.077 mW less
than in ``signoff_eco2``, and the idle share was 14.38% with a quarter-rate share of 32.32%.

Release 1.2 (run ``release_build2``) builds the tree without sink clustering, splits long leaf nets and
clones the coarse gates at their units' centres, and its ECO swapped five clock drivers to a faster Vt
and copied three, so the tree has
231 buffers and takes 2.117 mW when idle. The working file's own gate takes 0.121 mW off its finer gates,
and the trimmed file has fewer registers, so the idle share stays at 14.42% and the quarter-rate share
falls to 32.30%. The release's target of 1.75 mW and 10% idle is missed (see the README's targets
table). Trees behind gates near the root that stop when a unit idles read 1.571 mW on a tree stage's
estimate (Huambo-RBF runs, Clock roots behind the unit gates).

The margin is 0.58 points. At 15% of the full load of 17.424 mW the idle limit is 2.614 mW, so the idle
power may grow by about 0.10 mW, about eleven of the clock tree's buffers at their mean of 9.2 uW. A fall
of the full-load power by 0.67 mW (3.8%) fails the ratio as well. Because the clock tree takes 78% of the
idle power, measure the ratio again after any change to the tree, such as another driver copy or upsized
clock driver in an ECO.

SRAMs and IR drop
-----------------

The nine SRAMs (eight ``fakeram_256x64`` and one ``fakeram7_256x32``) come with timing models only, and
their Liberty power is a placeholder (1.324 mW for all nine at full load in run ``clean_chain_ends``),
which the script leaves out. Each SRAM is counted instead at 1.5 mW, the figure that the specification
sets for the IR-drop limit (Huambo-RBF specification, section Floorplan). The same 13.5 mW stands in
every workload, so the SRAM rows and the totals that include them are estimates, and the ratios leave
them out.

The sign-off command computes static IR drop with the same 1.5 mW in each SRAM. It takes each rail's
supply as ideal at its 13 pin shapes on M9. On the layout of run ``release_build2`` it found the
figures below, which are estimates for the same reason. They are within 0.001 points of those of run
``clean_chain_ends``.

====== ================ ========= ====== ================
Rail   IR drop          Limit     Result Run
====== ================ ========= ====== ================
VSS    0.672% (4.71 mV) 2%        pass   release_build2
VDD    0.546% (3.82 mV) 2%        pass   release_build2
====== ================ ========= ====== ================

On the layout of ``release_build2`` the sign-off command's power check reports 28.34 mW for the
``workload`` run (28.38 mW for ``clean_chain_ends``). It takes its
activity from its own simulation, so its standard-cell figure differs from the 17.424 mW here, and the
two are not compared.

Running the report
------------------

To reuse the activity of an earlier run of ``scripts/power_ratio.tcl``, give its activity folder. The
figures above come from this command, run on the final netlist and SPEF of ``release_build2`` with
the activity folder of its own check ``power_ratio``, where it took about 4 minutes on two threads.

.. code-block:: sh

   tclsh scripts/power_report.tcl --netlist build/flow/10_final.v --spef build/flow/10_final.spef \
       --activity build/scripts/final/power_ratio_build/activity --jobs 2 --run release_build2 \
       --build build/scripts/power_report_rb2 --rst build/scripts/power_report_rb2/tables.rst

Without ``--activity`` the script builds the gate-level simulation and records the activity first. On the
final netlist of the earlier run ``signoff_clean`` that took 35 minutes on two threads, and the activity
files came out identical to those of its own check, with the same figures.

With ``--rst FILE`` it writes every table of this note, captioned with the run given by ``--run``, so that
you can replace the tables here with those of a new layout. When the activity folder holds the windows
list that ``scripts/power_ratio.tcl`` writes with the activity, the window table shows where each window
lies, else only its length. The script prints each figure as a ``FIGURE`` line and ends with one
``PASS`` or ``FAIL`` line. Besides a ratio over its limit, it fails when ``scripts/power_ratio.tcl``
stops, when an instance or connection line cannot be read, when the instances do not add up to the
groups of ``report_power``, when the limits give no figure for an SRAM, and when it stops on an error of
its own. ``scripts/tests/run_bad_inputs.sh power_report`` shows it failing on a limits file without SRAM
power and on an idle activity file cut short.

Limits of the figures
---------------------

Verilator simulates two-state logic without delays, so the activity holds no glitches and no unknown
values. Glitch power in the lanes' and the reciprocal square root's multipliers is therefore missing from
the combinational figures. The unit rows are an attribution by connectivity, as described above, and the
SRAM and IR-drop figures are estimates.
