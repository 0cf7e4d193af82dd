Clean rebuild of the landed flow, through global routing
========================================================

Run ``clean_rebuild`` builds commit c36180e from a clean checkout with ``make signoff THREADS=14
ROUTE_THREADS=14``, to show whether the landed flow reaches the result of run ``signoff_eco2`` without
``signoff_trim``'s stages. It started at 13:25 and had reached detailed routing when this record was
written; it has not reached the ECO or sign-off.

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
========================== ============ ============ ============ ===================================

Global placement came out in minutes with ``scan_en``'s loads let go (commit 3b0169d), and the tree stage
ended with less than ``signoff_trim``'s -198.6 ps. Global routing's hold repair again found about 3,000
endpoints under its margin and made setup worse on 10 endpoints, as in ``signoff_trim``, where the same
conflict sat on the loopback port paths. Which paths miss here was not read. The ECO would have to
recover 178.8 ps, three times what it recovered on ``signoff_trim``.
