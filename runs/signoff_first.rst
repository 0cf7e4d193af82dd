First whole sign-off
====================

Run ``signoff_first`` is the first ``signoff run signoff/huambo_rbf.toml`` on a routed Huambo-RBF. Its
layout is that of run ``route_first`` (``runs/route.rst``), copied to ``build/first``, where the ECO
stage (timing only, with the net renaming) and the final stage of commit 34ee3fb ran by hand with
``FLOW_BUILD=build/first``. The sign-off command read it with ``-D flow=build/first`` and wrote
``runs/signoff.csv`` (``--record``). It took 33 minutes on 8 cores, next to the own checks.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL huambo_rbf (not signed off): 22 passed; failed: rtl, structure, crossings, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================= =========================================================================
Check                     Result
========================= =========================================================================
lock, size, design        pass
bench, coverage, mutants  pass; five surviving mutants noted (7, 8, 10, 28, 113)
gatesim                   pass, 24 of 24 runs on the final netlist
equiv                     pass, compared with ``scan_en`` = 0
rtl                       fail: 72 of 11,324 registers not proved equal to the RTL
structure                 fail: the lockup latch ``scan_lockup_0`` was not listed
crossings                 fail: chain 15's last flop (``ring_clk``) to ``scan_out[15]`` (``core_clk``)
placement, macros, grid   pass
routing, drc, lvs         pass; DRC on 72 of 360 windows, 50,051 markers of rules that stock blocks break
power, ir                 pass: 27.7 mW, IR drop 0.674% (4.7 mV) on each rail
slack                     fail, below
clocks                    fail: clock slew 76.1 ps at TT on 67 pins, port-register skew 55.3 ps
electrical                fail: 559 pins over 320 ps of slew at SS
sdc, constrained          pass
========================= =========================================================================

The structure and crossing misses were configuration: ``[[allow]]`` now lists the lockup latch, and a
``[[crossing]]`` entry the functional-mode path to ``scan_out``. ``signoff run --only
structure,crossings --out build/signoff/first_structure`` on the same layout then passed both.

Timing
------

.. code-block:: text

   fail setup/func/SS: -0.1736 ns (at least 0), u_engine.u_working_file.g_read[0].low_a[13]_reg/QN to
        u_engine.g_lane[0].u_lane.a_imag[12]_reg/D; 360 of 23352 endpoints miss, by 13.95 ns in all
   fail hold/func/FF: -0.011079 ns (at least 0), scan_in[14] to u_engine.u_context.read_banks[461]_reg/SI
   fail setup/shift/SS: -3.564 ns (at least 0), core_rst_n to u_ring_node.u_acknowledge_sync.first_stage_reg/D
   fail hold/shift/SS: -0.10892 ns (at least 0), ring_rst_n to u_ring_node.u_access.u_ring_reset.u_sync.first_stage_reg/D

The worst functional path leaves a working-file read register through four placement and wire buffers
(one of them a BUFx2 with a fanout of 15 and 109 ps) into the lane's operand multiplexers. The flow's
own extraction of the same layout with the kit's rules read setup +96.2 ps at SS, so the flow and
sign-off disagree by 270 ps on these paths. The cause is not traced. The shift-mode misses come from
the reset ports, which the shift constraints time against the shift clock.

Own checks
----------

``scripts/own_checks.sh build/first``, next to the sign-off run. The clock slew miss had no row in
``signoff/pending`` yet, so the script ended with one failure; the row was added after.

============== ========================================================================= ========
Check          Figures                                                                   Verdict
============== ========================================================================= ========
fourstate      no unknown on the control outputs over 5,033 ``core_clk`` edges              pass
gated_flops    99.22% (10,842 of 10,927)                                                 pass
slvt_share     0.34% (357 of 106,154)                                                    pass
power_ratio    full load 16.825 mW, idle 2.382 mW (14.16%), quarter 5.378 mW (31.96%)   pass
clock_slew     77 pins over 60 ps at TT, worst 76.1 ps; SS 99.2 ps, FF 65.9 ps             fail
clock_figures  utilization 60.9%; ``core_clk`` registers 313.5 to 492.1 ps at SS              pass
scan_shift     16 chains of 682 or 683 flops shift 747 bits with their length and polarity    pass
============== ========================================================================= ========

The clock figures in full, from the final layout with its SPEF:

.. code-block:: text

   clock_figures: ss core_clk   10752 clock pins, insertion delay 313.5 to 492.1 ps (mean 374.3), skew 178.7 ps
   clock_figures: ss core_clk       9 SRAM clock pins, arrival 335.6 to 419.6 ps against the registers' mean of 374.3 ps
   clock_figures: ss ring_clk     176 clock pins, insertion delay 208.0 to 230.6 ps (mean 220.2), skew 22.6 ps

The skew of ``core_clk`` is wider than the balancing of the tree stage showed (means within 7 ps), since
the extremes lie in a few branches, and the SRAM clocks are not ahead of the registers. Both are open.

What was not run
----------------

``make signoff`` from a clean checkout did not reach a verdict: the clean clone reached global routing
and was stopped when the hold margin changed. The hand-off views of ``build/first`` (Liberty at SS, TT
and FF, LEF) were written by ``flow/views.tcl`` by hand and not read back.
