Hand-off views
==============

Run ``views`` builds and checks the hand-off views from the final layout of run signoff_clean. It ran the
recipe of ``make views`` by hand on two threads, in a build folder of its own whose ``flow/`` links the
final database, DEF, netlist, SPEF and GDS of that run, so that make would not rebuild the chain. The
recipe took 18 minutes: four constraint sessions of about 2 minutes, three model sessions of 2 to 3
minutes, and the two checks, of which the Liberty check took 3 minutes.

What you get
------------

``make views`` writes these files into ``build/flow/views/``:

============================== ===================================================================
File                           Content
============================== ===================================================================
``huambo_rbf.gds``             layout, as the final stage writes it
``huambo_rbf.lef``             abstract: signal pins, M9 supply pins, M1 to M9 obstructed
``huambo_rbf_ss.lib``          timing model at SS, for setup; likewise ``_tt`` and ``_ff``
``huambo_rbf_ss_early.lib``    early timing model at SS, for hold; likewise ``_tt`` and ``_ff``
``huambo_rbf.v``               netlist without fill and tap cells and without supply pins
``huambo_rbf_physical.v``      netlist with every cell and with supply pins, for LVS
``huambo_rbf.spef``            parasitics from the kit's extraction rules, for every corner
``huambo_rbf_func.sdc``        boundary constraints of the functional mode
``huambo_rbf_shift.sdc``       boundary constraints of scan shift
============================== ===================================================================

Sign-off extracts with the kit's one set of RC rules for the slow, typical and fast corners, as its
``corners`` check notes, and the final stage writes that one SPEF, so one SPEF serves all three. The
layout holds fill and 5,122 tap cells and no decaps; ``huambo_rbf.v`` leaves out their 30 masters.

Hand-off SDC
------------

The project SDCs take their port budgets from ``at_mean_arrival``, which names a reference register near
the mean clock arrival. Each hand-off SDC is written from the project SDC as read on the final layout at SS
and at FF, one corner a session, and holds only the block's boundary:

- clocks, uncertainty, case analysis on ports, the global derates, output loads and the bounds on the
  reset ports, as ``write_sdc`` gives them;
- each budget as a number against the clock edge at its port: the project budget plus the late clock
  arrival at the reference register at SS for ``-max``, and plus the early one at FF for ``-min``, which
  are the arrivals that sign-off counts from. For ``core_clk`` that adds 379.3 ps at SS and 194.3 ps at FF;
- the ``BUFx4_ASAP7_75t_R`` driving cell as the slew that it gives at each input, late at SS and early
  at FF.

The crossing bounds and the SRAM derates, and in shift the case analysis on the 10,927 scan-enable pins,
act only inside the block and stay out (8 and 10,935 commands). Both SDCs read without a warning in a
fresh OpenSTA session that holds nothing but the block's model and a wrapper; the Liberty check does this
first.

Timing models
-------------

``write_timing_model`` leaves out the SDC's derates, and a top-level derate never reaches a setup or
hold arc. Its reset arcs include the clock latency that the reset bounds ignore, and each
clock-to-output table follows the slowest path. The first Liberty check, on models with only the derates
added, found the reset setup 207.3 ps optimistic at SS and the earliest output arrivals 28.8 ps late.
The model session therefore times the flat netlist and the written model in OpenSTA sessions of their
own and moves each input's setup and hold constraints by the model's excess slack at that input. The
early model also moves each output's clock-to-output tables to the earliest arrival. Read the model for
setup and the early model for hold, as with ``read_liberty -max`` and ``-min`` in OpenSTA. The largest
moves, in ps, were these; a positive move makes a constraint stricter:

========= ================ ================ ================ ===================================
Corner    setup, data      setup, resets    hold             clock-to-output, early model
========= ================ ================ ================ ===================================
SS        +37.9            +210.1           +38.2            -30.3
TT        +27.5            +157.3           +27.1            -22.8
FF        +23.4            +123.7           +20.7            -18.7
========= ================ ================ ================ ===================================

Liberty check
-------------

The check times each model as the one cell of a wrapper with the functional hand-off SDC, and the flat
netlist with the SPEF and the kit's Liberty of the same corner with the same SDC, each in an OpenSTA
session of its own. At each corner it compares 1,956 figures: setup and hold slack for both edges at 327
inputs, and the latest and earliest arrival for both edges at 163 outputs. The hold slack of the two
reset ports, which the SDC leaves out, is untimed in both.

========= ========= ========= ========= ========= ====================================
Corner    setup     hold      late      early     early, without the early model
========= ========= ========= ========= ========= ====================================
SS        0.00      0.00      -1.97     0.00      +28.77
TT        0.00      0.00      -2.03     0.00      +21.67
FF        0.00      0.00      -2.40     0.00      +17.74
========= ========= ========= ========= ========= ====================================

All figures are in ps, model less flat, the largest by magnitude. The tolerance is 5 ps. The latest
output arrivals, to which the models are not fitted, came within 2.4 ps; 5 ps stays under the 8 ps hold
uncertainty, and the smallest model fault that the first checks found, the slowest-path tables at FF, was
17.7 ps.

LEF check
---------

The outline is 239.760 x 149.850 um in the LEF and the DEF. All 492 signal pins agree in name,
direction, layer, edge and shape: 299 on the west edge, 137 on the east and 56 on the south, 436 on M4 and
56 on M5. The power grid has wires on M1 to M3 and M5 to M9, and its top straps are on M9: 13 for VDD and
13 for VSS, each 1.6 um wide at a pitch of 19.2 um. The LEF's VDD and VSS pins are exactly those straps.

``write_abstract_lef -bloat_occupied_layers`` obstructs only the extent of the shapes, up to 148.907 um,
and so left a 0.943 um strip along the north edge open on every layer, where a top-level wire could pass
within spacing of the block's own shapes. The model session now widens every obstruction to the outline,
and the check finds M1 to M9 covered.

Bad inputs
----------

``make views-bad-inputs`` runs both checks on inputs made from these views:

======================================= ======== ===================================================
Input                                   Verdict  Reason given
======================================= ======== ===================================================
the LEF as built                        PASS
``eig_data[0]`` moved 1.2 um north      FAIL     pin eig_data[0] is at (239.676 82.656 239.760
                                                 82.680) in the LEF, (239.676 81.456 ...) in the DEF
``snap_valid`` left out                 FAIL     pin snap_valid of the DEF is missing from the LEF
the LEF as ``write_abstract_lef``       FAIL     M1 obstructions leave (0.000 148.907 239.760
gives it                                         149.850) open, and likewise on M2 to M9
the FF models as built                  PASS
the FF model with the clock-to-output   FAIL     ff: the model differs by 30.66 ps (eig_valid late
tables of ``eig_valid`` 10% slower               fall), over 5.0 ps
======================================= ======== ===================================================

What is not checked
-------------------

The models are fitted to the flat timing at their inputs, and the early model at its outputs, under the
hand-off SDC, so for those figures the check confirms the fit, at the SDC's input slews and 5 fF loads,
rather than the model itself. Only the latest output arrivals are an independent comparison. The
constraint arcs are single values, so at other input slews only the flat timing is right. The check
covers the functional mode; the models hold its arcs, and the shift SDC is only read. The budgets of the
hand-off SDCs are exact at SS for ``-max`` and at FF for ``-min``; at TT they lie between. The GDS and
the physical netlist are copied and written, not compared. The table of hand-off files in the
integration notes still lists the former set.
