Clean rebuild of the landed flow
================================

Run ``clean_rebuild`` builds the landed flow from a clean checkout with ``make signoff THREADS=14
ROUTE_THREADS=14``, to show whether it reaches the result of run ``signoff_eco2`` without
``signoff_trim``'s stages. The checkout was commit c36180e when it started at 13:25. Each later commit
was pulled into the same clone and ``make signoff`` was started again, so the stages whose inputs kept
their content were not rerun. Synthesis to global routing ran on c36180e, detailed routing (stopped
by the end of an earlier session) ran again on commit 18d887e with the same inputs, and the ECO and the
stages after it ran on commit baff051. The scripts and settings of the stages to detailed routing are
the same in all three commits.

Stages to detailed routing
--------------------------

========================== ============ ============ ============ ===================================
Stage                      setup WNS SS setup TNS SS hold WNS FF  other
========================== ============ ============ ============ ===================================
synthesis                                                         89,332 cells, 11,610 flops, 213
                                                                  gates, as in ``signoff_trim``
placement, after repair    +3.0         0.0          -29.7        95,087 cells, 58% utilization
clock tree, before repair  -51.7        -2,677.2     -71.9
clock tree, after repair   -130.9       -1,346.1     +0.8         999 gates, 103 buffers
global route               -62.3        -386.3       -32.4
global route, after repair -178.8       -276.3       +2.7         10 setup endpoints fail, 644 hold
                                                                  buffers added, 10,562 in all
detailed route, extracted  -61.7        -735.9       -5.3         0 router violations (23 min), 29
                                                                  setup and 15 hold endpoints fail,
                                                                  105 slew limits
========================== ============ ============ ============ ===================================

Global placement came out in minutes with ``scan_en``'s loads let go (commit 3b0169d), and the tree stage
ended with less than ``signoff_trim``'s -198.6 ps.

The -178.8 ps after global routing's repair was one path, from ``lb_data[96]`` through four hold
buffers to ``u_estimator.sample[96]_reg``; the other nine misses were within 21.2 ps. The estimate gave
the net between two of the hold buffers (``hold12664`` to ``hold17652``, 5.5 um apart) 158.5 fF and
320 ps of wire delay. The global router held 490 guides for that two-pin net, spread over about
20 x 20 um, and the extraction after detailed routing gave the net 5.9 fF. The routed layout missed
setup by 61.7 ps, as much as ``signoff_trim``'s (-59.4 ps), so the miss after global routing was the
estimate of that net and not the layout.

The ECO's router stops on kept wires
------------------------------------

The first round of the ECO (commit 18d887e) repaired the routed layout, then stopped in detailed
routing, in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin _159392_/SE does not have access point

``_159392_`` is a scan flop that the repair had not changed. Its ``SE`` net (``scan_en_tree_221``) kept
its wire, and the flop's neighbours in its row were where they had been. The stop was run again from a
database written just before the router, at 7 threads with and without a separate ``pin_access`` step,
and came at the same pin each time. After ``pin_access`` the pin had its preferred access point, and a
comparison of every pin's preferred access point before the repair and before the router found 21
changed, none of them on a net with a kept wire. With the wire of ``scan_en_tree_221`` removed the
router passed the pin and stopped in its third iteration at another flop's pin whose net kept its wire
(``u_ring_node.request_address\[4\]_reg/SI``). A second ``detailed_route`` in the same process after the
stop carried the first attempt's violations over (2,028 at 30% of its first iteration) and was stopped.

Commit 7cef3e5 runs each ECO round through ``flow/eco.sh``, which reruns a round that stopped with
DRT-1231 with the named pin's net unrouted as well, keeping each stopped attempt's log. Commit baff051
keeps the backslashes in such a pin's name. The cause inside the router was not found.

ECO, final layout and sign-off
------------------------------

With commit baff051 the first round stopped twice, at the two pins above, and its third attempt
routed to the end (17:40). The second round needed one attempt.

.. code-block:: text

   eco: net scan_en_tree_221 at _159392_/SE unrouted for the router
   eco: net _010819_ at u_ring_node.request_address\[4\]_reg/SI unrouted for the router
   eco: 191 cells added, 381 nets touched, 379 nets without wires before and 2 wires removed
   eco: 0 router violations left
   eco: the router changed 113 kept wires, 2 of them on clock nets (_080271_, _080218__split_2)

======== ============= ============= ========= =========== ============= ==============
Round    before, SS    extracted, SS hold, FF  cells added nets rerouted kept wires
                                                                          changed
======== ============= ============= ========= =========== ============= ==============
first    -61.7 ps      +8.4 ps       +4.3 ps   191         381           113 (2 clocks)
second   +8.4 ps       +11.7 ps      +4.3 ps   5           10            6
======== ============= ============= ========= =========== ============= ==============

The first round also took the slew limits from 105 to 1 and the second to none. The final stage read
+11.7 ps of setup at SS and +4.3 ps of hold at FF, with 107,059 placed cells and 10,660 hold buffers.
The views were built and their checks passed. ``signoff run signoff/huambo_rbf.toml -j 14`` ran from
18:29 for 4,320 s:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 4088 s
         fail port_skew/func/SS/core_clk: 0.053302 ns (at most 0.050863), u_engine.u_context.read_banks[508]_reg/CLK at 0.3821, mean 0.3288; 1 of 628 port registers over
   FAIL  record       19 of 20 items passed, 0 s
         fail excepted_endpoints: 1778, recorded as 1789 (within 0.02)
   SIGNOFF FAIL huambo_rbf (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

``read_banks[508]_reg`` is the last flop of scan chain 15, so its output reaches ``scan_out[15]`` and it
counts as a port register. Its clock comes from the mid root through a split gate
(``_159193__split_32``), while the other port registers are the ungated boundary registers. The stitch
picks chain ends by location, and neither the tree stage nor the ECO looks at port-register skew, so a
chain end can land anywhere in the tree's spread. In ``signoff_eco2`` the worst port register was at
36.2 ps. The ``record`` miss is a count of endpoints under exceptions that differs from
``signoff_eco2``'s by 11; the record holds that run's figures.

========================================= ======================== =========================================
Figure                                    ``signoff_eco2``         ``clean_rebuild``
========================================= ======================== =========================================
setup, func at SS                         +9.8 ps                  +11.7 ps
hold, func at FF                          +5.7 ps                  +4.1 ps
setup, shift at SS                        +842 ps                  +844 ps
register clock pin slew at TT             58.3 ps                  59.5 ps
``core_clk`` port-register skew at SS     36.2 ps                  53.3 ps (limit 50.9 ps)
``core_clk`` skew (sign-off figure)       114.7 ps                 117.2 ps
IR drop, VSS (1.5 mW per SRAM, estimate)  0.673%                   0.673% (4.71 mV)
power, ``workload`` (SRAMs estimated)     28.55 mW                 28.37 mW
placed cells                              107,682                  107,059
wire length                               887,203 um               876,966 um
verdict                                   ``SIGNOFF PASS``, 29     ``SIGNOFF FAIL``, 27 passed
========================================= ======================== =========================================

The own checks, run by the same ``make signoff`` after the verdict, all passed: four-state, gated flops
(99.21%), SLVT share (0.19%), power ratios (idle 14.37% with 2.533 of 17.628 mW, quarter rate 32.31%),
clock slew (59.5 ps at TT, every clock-network pin within its limit at SS, TT and FF in both modes),
clock figures (``core_clk`` skew 128.4 ps at SS, 94.0 ps at TT, 76.3 ps at FF, insertion up to
415.7 ps at SS; ``ring_clk`` 17.4 ps at SS) and scan shift through all 16 chains.

What this run does not show
---------------------------

The layout is not signed off, and no ``--release`` run was made on it. The power report, the
integration notes and the release notes describe the layout of ``signoff_eco2`` and were not rebuilt
from this one. The fix for the chain end's clock arrival has not been written or run.
