Layout with the trimmed registers and the address lookahead
===========================================================

Run ``signoff_trim`` rebuilt the layout from synthesis in a fresh clone (``make signoff THREADS=14
ROUTE_THREADS=14``) to take the fixes for run ``signoff_copies``'s misses into one layout. Synthesis came
from commit f4f6929, global placement from commit ec9960f and the later stages from commit 97ba030; the
commits between them change only documents, the CI target and the global placement script. The views,
the sign-off command and the own checks ran from commit 656fb73, whose stage inputs are those of 97ba030,
with the pending list written for this run. Synthesis started at 04:07 (global placement again at 05:02)
and the layout was final at 07:59.

Changes against ``signoff_copies``
----------------------------------

================================= ================================================================ ==========
Miss of ``signoff_copies``        Change                                                           Commit
================================= ================================================================ ==========
setup -27.0 ps at the select      the sequencer loads the operand addresses from a flop that a     79c141c
copies, from the address register second copy of the schedule ROM fills a step ahead, so the
through the ROM and the decode    working file's decode starts at a flop
72 registers not proved           the register bits that synthesis found constant are not stored   f4f6929,
(``rtl``)                         (the 60 groups of the synthesis log, and the seven word bits     250dd87
                                  that no schedule word sets)
hold -36.8 ps in ``shift`` on     the flow constraints time the port's hold at the reference       a64ee73
``core_rst_n``                    register's clock with the inputs' 30 ps margin, so the flow
                                  repairs it
placement estimate optimistic     placement repair and the clock tree use the calibrated wire RC   a64ee73
                                  of run ``rc_correlation``
clock pin slew 65.7 ps at TT      clock gates whose registers span more than 45 um are halved,     7c3ef44,
                                  the gates' enables are buffered after the split, and clock       97ba030
                                  drivers over 68 ps at SS are upsized (``runs/cts_span.rst``)
dangling chain buffer, unbuffered fixed in the stage scripts                                       1edd335,
``scan_in[0]``                                                                                     697b693
================================= ================================================================ ==========

The bench passes 16 of 16 runs on the new RTL with the same latency (285) and interval (286).
Synthesis of commit f4f6929 reports no register that it sets to a constant (``grep "Setting constant"
1_synth.log`` finds nothing, against 60 lines in ``signoff_copies``).

Global placement
----------------

The first attempt used the calibrated RC in global placement too. Its timing-driven ``repair_design``
did not end its first pass in 40 minutes, and a CI run of the same commit sat at the same place until it
was stopped.
With the platform RC (commit ec9960f) the same pass took 30 minutes on one thread, where
``signoff_copies`` took a few. Backtraces showed the time in Steiner trees of the resizer's parasitic
updates, and in 45 seconds two nets were estimated 20 times each. A trial on this run's ``4_scan.odb`` with
``scan_en``'s 11,825 loads disconnected during placement ended the pass in seconds, so global placement
now lets them go and joins them again after it (commit 3b0169d). This run's placement was made before
that change.

Stages
------

================================ ======== ============ ============ ============ =========================
Stage                            cells    setup WNS SS setup TNS SS hold WNS FF  other
================================ ======== ============ ============ ============ =========================
synthesis                        89,332                                          11,610 flops, 213 gates
global placement                          +8.2         0.0
placement, after repair          95,167   +2.7         0.0          -29.7        58% utilization
clock tree, before repair                 -110.2       -15,476.6    -80.3        1,025 gates, 103 buffers,
                                                                                 10 slow drivers upsized
clock tree, after repair                  -198.6       -4,975.1     +0.3         7,872 hold buffers
global route, before repair               -108.5       -1,601.7     -24.6
global route, after repair       107,365  -36.7        -349.7       -35.0        no overflow, 10,936 hold
                                                                                 buffers, 244 of them new
detailed route                                                                   39,560 violations after
                                                                                 the first pass, 0 after
                                                                                 43 minutes on 14 threads
routed, extracted                         -59.4        -1,088.9     -30.5        50 setup and 19 hold
                                                                                 endpoints, 41 slew limits,
                                                                                 6 slow clock drivers
after the ECO, extracted         107,486  -26.2        -88.4        +3.6         6 setup endpoints, 4 slew
                                                                                 limits, 1 slow driver;
                                                                                 349 nets rerouted
final, extracted                 107,486  -26.2        -77.3        -11.4        4 setup and 14 hold
                                                                                 endpoints
================================ ======== ============ ============ ============ =========================

The clock tree's setup repair was undone by its hold repair. The worst endpoints after it are 20 of
the estimator's ``sample`` registers, fed from ``lb_data``. On ``u_estimator.sample[109]_reg/D`` the hold
repair put eight buffers between the port and the register, 234 ps at FF and 500 ps at SS. On the tree
before repair (``7_1_tree.odb``), with the constraints read before the clock nets are estimated as the stage
reads them, that path missed hold by 65.9 ps at FF:
the port's budget refers to ``u_engine.g_lane[1].u_lane.accumulator_real[0]_reg`` on the early root
(195.4 ps at FF), and the sample register sits on the middle root (229.9 ps), so the 30 ps margin, the
uncertainty and the hold time come on top of 34.5 ps of skew between the roots. With the reference
register chosen after the clock nets are estimated (``u_engine.u_rsqrt.t_digits_6[28]_reg``) the miss is
74.3 ps. About three buffers would have met it, so the repair put in well over what the path needed;
why was not traced. Global routing's setup repair then removed 91 buffers,
which left 4 endpoints at -192.5 ps. Its hold repair found 3,172 endpoints under the 15 ps margin and
spent 45 minutes routing each of its 244 hold buffers incrementally (``signoff_copies`` added 49).

After global routing 26 endpoints miss setup and 11 miss hold. The setup misses are the ``sample``
registers from ``lb_data`` (up to -36.7 ps) and one clock gate enable (-13.3 ps); the worst hold miss is
``u_estimator.sample[38]_reg/D`` at -35.0 ps, so setup and hold now conflict on the same port paths. The
next address decode into the select copies, which held the 22 setup misses of ``signoff_copies``, no
longer appears among the 20 worst endpoints.

Against ``signoff_copies``, the routed layout before the ECO misses setup by 59.4 ps on 50 endpoints
instead of 77.4 ps on 163, with 41 slew limits over instead of 177 and 6 slow clock drivers instead of
12. After the ECO the worst setup path runs from ``u_engine.u_sequencer.g_running[7].running_copy_reg``
through the issue word and three buffers of 16 to 48 loads into the enables of two clock gates and their
clones (``_159271__split_1/ENA``, -26.2 ps), and two ``sample`` registers miss by 9.6 and 1.4 ps.

The final stage's own extraction reads hold -11.4 ps on 14 endpoints at FF under the flow constraints,
where the ECO's read +3.6 ps on the same wires; the misses are scan inputs of flops (``SI``), the
``lb_data`` paths and the reset synchronizer's port path, whose flow budgets carry the 30 ps port margin.
The difference between the two extractions was not traced.

On the final layout the own clock slew script finds 4 of 14,072 clock-network pins over 60 ps at TT in
both modes, all of them clock pins of clock gates (worst 69.2 ps at
``u_engine.u_rsq_gate.gate_split_30/CLK``; 85.7 ps at SS), against 13 pins and 74.0 ps in
``signoff_copies``. The clock figures script gives the tree below.

================================= ================== ==================
``core_clk`` registers            ``signoff_copies`` ``signoff_trim``
================================= ================== ==================
insertion delay at SS (ps)        273.3 to 461.4     287.5 to 410.8
skew at SS / TT / FF (ps)         188.1 / 133.6 /    123.3 / 89.8 /
                                  102.4              72.8
``ring_clk`` skew at SS (ps)      22.6               18.1
================================= ================== ==================

Sign-off
--------

The sign-off command (``-j 14``) passes ``rtl`` on this layout, 7 of 7 items, where ``signoff_copies``
left 72 registers unproved, and ``structure``, 7 of 7. DRC, LVS, the grid, gate-level simulation (24 of 24),
``equiv``, crossings, coverage, mutants, parasitics, corners, ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` (16 of 16: every register clock pin within 60 ps at TT, and the port-register skew) pass. Two
classes stay open:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_engine.u_rsqrt.first_3[115]_reg/D 0.3337 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed
         fail setup/func/SS: -0.026165 ns, u_engine.u_sequencer.g_running[7].running_copy_reg/QN to
              _159271__split_1/ENA; 5 of 24856 endpoints miss, by 0.07814 ns in all
         fail hold/shift/SS: -0.005459 ns, ring_rst_n to u_ring_node.u_access.u_ring_reset.u_sync.first_stage_reg/D
         fail hold/shift/TT: -0.00859 ns, same endpoint

The shift hold miss is ``core_rst_n``'s of ``signoff_copies`` on the other reset port: ``ring_rst_n`` also
reaches a ``core_clk`` synchronizer in shift, and the flow constraints still leave its hold unrepaired.
In shift the same endpoint misses by 9.5 ps at FF. Power, IR drop (0.673% on VSS, 4.71 mV, with 1.5 mW
per SRAM), macros, routing and the goals pass. The verdict is ``SIGNOFF FAIL`` with 26 checks passed,
because ``record`` compares with the figures of ``signoff_copies`` in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       17 of 20 items passed
         fail excepted_endpoints: 1789, recorded as 1823 (within 0.02)
         fail hold_slack_ns: -0.009495, recorded as -0.036754 (within 0.0203)
         fail wire_length_um: 8.8587e+05, recorded as 9.1727e+05 (within 1.83e+04)
   SIGNOFF FAIL huambo_rbf (not signed off): 26 passed; failed: record; open: slack, electrical

The sign-off's last check ended after 3,533 s on 14 cores. ``runs/signoff.csv`` was not renewed from this layout.

The own checks on the final layout: fourstate, gated flops (99.21%), SLVT share (0.45%), power ratios,
clock figures and scan shift pass, and clock slew is open as above. Standard-cell power at TT is
17.811 mW at full load, 2.603 mW idle (14.62%, limit 15%) and 5.784 mW at quarter rate (32.48%, limit
40%). Idle power rose by 0.187 mW against ``signoff_copies`` (2.416 mW), which leaves 0.069 mW of margin.
The view checks pass: the Liberty models come within 2.12 ps of the flat timing at SS, 1.96 ps at TT and
1.79 ps at FF, and the LEF agrees with the DEF.

Next
----

- Give ``ring_rst_n`` the port hold repair that ``core_rst_n`` has in the flow constraints.
- Give the running flop's loads their own copy (case C2) or pipeline the issue word's gate enables, and
  buffer the two slow ``first_3`` nets before routing.
- Find why the tree stage's hold repair over-buffers the port paths, or refer each port budget to a
  register on the same root as the port's registers.
- Measure the idle power that the 45 um split and the upsized drivers added, before any further tree
  change, since the margin is now 0.069 mW.
