Clean rebuild of release 1.1
============================

Run ``release_check`` rebuilt commit 349578a (release 1.1) from a clean checkout with an empty ``build/``
and an empty HOME, with ``make signoff THREADS=14 ROUTE_THREADS=14``, in 3 h 36 min on 15 cores. It gave
``SIGNOFF PASS huambo_rbf: 29 passed``, with the record compared, and ``own checks: 0 failed, 0 open``.
Its logs and databases are not kept. The figures below are those of its reports.

The run did not rebuild the layout of ``clean_chain_ends``. The tree stage's output gave the same
timing to 0.1 ps, and the first timing of global routing already differed. The hold margin at sign-off
fell from +3.8 ps to +0.8 ps.

========================================================= ======================== ========================
Stage or figure                                           ``clean_chain_ends``     ``release_check``
========================================================= ======================== ========================
tree, before repair (setup SS / hold FF)                  -51.6 / -71.9 ps         the same to 0.1 ps
tree, after repair (setup SS / hold FF)                   -113.1 / +0.8 ps         the same to 0.1 ps
global route, before repair (setup WNS / TNS, hold)       -46.9 / -312.6, -16.8 ps -47.3 / -280.1, -23.7 ps
global route, after repair                                -18.4 / -35.9, +3.3 ps   -24.5 / -54.0, +0.6 ps
ECO round 1, end, by its own extraction                   +10.8 ps, hold +2.0 ps   +12.2 ps, hold -1.8 ps
                                                                                   on 2 endpoints
ECO round 2, start, extraction of the same database       +10.8 ps, hold +2.0 ps   +13.1 ps, hold -17.7 ps
                                                                                   on 17 endpoints
ECO round 2, end                                          +10.8 ps, hold +2.0 ps   +13.1 ps, hold -4.2 ps
                                                                                   on 2 endpoints
sign-off setup SS / hold FF                               +13.2 / +3.8 ps          +13.1 / +0.8 ps
worst data slew SS, register clock-pin slew TT            314.6, 59.7 ps           287.9, 59.3 ps
port-register skew SS, ``core_clk`` skew SS               31.3, 131.3 ps           34.1, 124.8 ps
placed cells, hold buffers, wire length                   106,855, 10,399,         107,322, 10,889,
                                                          880,612 um               881,940 um
idle, quarter rate                                        14.38%, 32.32%           14.37%, 32.32% of
                                                                                   17.661 mW
========================================================= ======================== ========================

The worst hold path at sign-off ran from ``u_engine.u_rsqrt.square_10[43]_reg`` to
``u_engine.u_rsqrt.final_square_11[93]_reg``.

Three faults of the flow follow from the table:

- Global routing did not repeat at a fixed thread count. The tree stage gave the same database, and
  the first timing after global routing differed by 0.4 ps of setup and 6.9 ps of hold.
- One database was read 16 ps apart in hold. The first ECO round ended at -1.8 ps by its own
  extraction, and the second round began at -17.7 ps on the database that the first one wrote.
- The ECO stage passed with negative hold by its own measure (-4.2 ps), because it rejected only a
  class of violation that got worse than at its own start.

The release still passed, so release 1.1 stands. Its hold margin at sign-off is +0.8 ps when rebuilt
from a clean checkout, not the +3.8 ps of ``clean_chain_ends``.
