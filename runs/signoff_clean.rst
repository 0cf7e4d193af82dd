Sign-off from a clean checkout
==============================

Run ``signoff_clean`` is ``make signoff`` in a fresh clone of commit fe74095, with an empty HOME and an
empty ``build/``, on 6 threads (8 for routing and the ECO). It rebuilt every stage from synthesis to the
hand-off views and then ran ``signoff run signoff/huambo_rbf.toml`` in both modes and the own checks.
It started at 14:13 and reached the verdict at 19:22, the sign-off command taking 62 minutes of that.

Stages
------

================================ ======== ============ ============ ============ =========================
Stage                            cells    setup WNS SS setup TNS SS hold WNS FF  other
================================ ======== ============ ============ ============ =========================
synthesis                        90,156                                          10,927 flops, 211 gates
placement, after repair          96,263   +2.5         0.0                       58% utilization
clock tree, after repair                  -39.6        -325.6       +7.2         889 gates, 95 buffers
global route, after repair       108,339  -169.9       -556.1       +1.3         no overflow, 11,013 hold
                                                                                 buffers
detailed route                                                                   43,146 violations after
                                                                                 the first pass, 0 after
                                                                                 56 minutes
routed, extracted                         -126.3       -5,346.5     -3.5         589 slew limits over
after the ECO, extracted         108,522  -120.9       -6,908.7     -52.2        0 router violations after
                                                                                 a full reroute
================================ ======== ============ ============ ============ =========================

The hold figures of the flow include the 30 ps margin that the flow constraints put on input ports.
The clock tree met the kit's 60 ps clock slew at TT on the placement estimate except on 10 pins (worst
62.8 ps at ``_161629_/CLK``). Global routing took setup from -39.6 to -170.0 ps, and its repair did not
recover the worst path, which runs from ``lb_data[98]`` through four hold buffers to
``u_estimator.sample[98]_reg``. One of those buffers drives a 146 fF net with a 961 ps slew:

.. code-block:: text

     1  146.3  300.6   39.4 1014.1 v hold13543/Y (BUFx4_ASAP7_75t_SL)
               960.8  318.8 1332.9 v hold19154/A (BUFx3_ASAP7_75t_SL)

ECO
---

The ECO stage (``runs/eco.rst``) read the extracted layout and repaired it:

.. code-block:: text

   eco: 179 setup and 1 hold endpoints, 589 slew limits and 32 slow clock drivers failing before the ECO
   eco: clock slew pass 1, 32 slow drivers, 32 upsized
   eco: clock slew pass 2, 6 slow drivers, 5 upsized
   eco: clock slew pass 3, 3 slow drivers, 3 upsized
   [INFO RSZ-0038] Inserted 129 buffers in 159 nets.
   [INFO RSZ-0051] Resized 142 instances: 22 up, 0 up match, 0 down, 120 VT
   [INFO RSZ-0032] Inserted 54 hold buffers.
   after the ECO repair, estimated: setup WNS 0.1 TNS 0.0 ps at SS, hold WNS 5.0 TNS 0.0 ps at FF
   eco: 183 cells added, 858 nets touched
   eco: wires of 109172 nets removed
   [INFO DRT-0267] cpu time = 07:38:30, elapsed time = 01:02:48, memory = 19527.45 (MB), peak = 22614.40 (MB)
   after the ECO, extracted: setup WNS -120.9 TNS -6908.7 ps at SS, hold WNS -52.2 TNS -1489.5 ps at FF

The ECO gained 5.4 ps of setup and lost 48.7 ps of hold. The new hold misses are mostly scan-shift
paths whose capturing flop's clock arrives about 90 ps after the launching flop's, and the worst of
them, ``_162331_/SI``, has the worst clock pin slew that sign-off found (106.5 ps at TT). The stage
removes the wires of every net that is not a supply, so the clock nets were rerouted as well, and the
clock slew at TT went from 76.1 ps on 67 pins in ``signoff_first`` (no ECO) to 106.5 ps on 100 pins.
The own clock slew script finds 169.2 ps at a clock gate's clock pin at TT, 181.7 ps at SS and
168.7 ps at FF. A slew that hardly changes with the corner comes from the wire, so this points at the
clock wires, rerouted or lengthened where legalization moved an upsized gate, rather than at drive
strength. It was not traced further. The repair's own estimate (hold +5.0 ps) did not see it, because it timed the clock nets on
their old wires.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL huambo_rbf (not signed off): 24 passed; failed: record; open: rtl, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults

========================= =========================================================================
Check                     Result
========================= =========================================================================
lock, size, design        pass
bench, coverage, mutants  pass; the same five surviving mutants (7, 8, 10, 28, 113)
gatesim                   pass, 24 of 24 runs on the final netlist
equiv                     pass, compared with ``scan_en`` = 0
rtl                       open: 72 of 11,324 registers not proved equal to the RTL
structure, crossings      pass
placement, macros, grid   pass
routing, drc, lvs         pass; DRC on 72 of 360 windows, 50,169 markers of rules that stock blocks break
power, ir                 pass: 28.0 mW, IR drop 0.674% (4.72 mV) on VSS and 0.547% on VDD
slack                     open: setup -120.9 ps in ``func`` at SS on 223 endpoints, hold -53.9 ps at FF
                          on 149 endpoints in both modes; shift setup met
clocks                    open: clock pin slew 106.5 ps at TT on 100 pins, port-register skew 84.1 ps
electrical                open: 186 pins over 320 ps of slew at SS
sdc, exceptions           pass, and ``constrained`` too
record                    fail: ``runs/signoff.csv`` held the figures of ``signoff_first``
========================= =========================================================================

The ``rtl`` miss was traced in a separate run of that check on the clock-tree database of this build
(``signoff run --only rtl``, 424 s), which found the same 72 registers. The synthesis log shows the
SAT pass of ``opt -full`` setting 60 register bits to constants:

.. code-block:: text

   Setting constant 1-bit at position 0 on u_engine.u_rsqrt.first_3[63]_reg ($_DFFE_PP_) from module huambo_rbf.
   Setting constant 1-bit at position 0 on u_engine.u_rsqrt.square_6[57]_reg ($_DFFE_PP_) from module huambo_rbf.

The check starts the RTL's copies of those registers from any value, and the registers that they feed
(``estimate_4`` among them) then differ. Every reachable state loads them before they are read, which
gate-level simulation agrees with, but no proof of that is kept.

The ``record`` figures moved with the layout and with the shift-mode reset bounds (one more exception,
1,537 excepted endpoints). ``signoff run --only slack,exceptions,sdc,routing --record`` on the same
layout renewed ``runs/signoff.csv`` in 38 minutes (``SIGNOFF PARTIAL``, 7 figures written); cell area and power, which that run did not renew, lie within 2% of the recorded ones.

Not judged: the ``frozen``, ``rebuilt``, ``levels`` and ``faults`` checks have nothing to judge in
this configuration, and the kit has no antenna rules. DRC ran on 72 of the die's 360 windows. Power and
IR drop are estimates, since the SRAM models give no power of their own.
