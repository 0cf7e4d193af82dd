Routing
=======

Run ``route_first`` is the first routing of Huambo-RBF: ``make global_route`` and ``make route`` on the
clock tree of run ``cts_split_roots`` (commit 2f97fdf), with signals on M2 to M7 and the clock on M4 to M7.

Global routing
--------------

``flow/global_route.tcl`` reduces the routing resources by 45% on M2, which carries most of the pin
access, and by 25% on M3 to M7, as the platform does. The first pass left overflow, and the router's
extra iterations removed it after seven rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              547434        325786           59.51%             0 /  0 /  0
   M3             1032135        482812           46.78%             0 /  0 /  0
   M4              794187        355614           44.78%             0 /  0 /  0
   M5              819907        201709           24.60%             0 /  0 /  0
   M6              584180        164596           28.18%             0 /  0 /  0
   M7              623300         48164            7.73%             0 /  0 /  0
   Total          4401143       1578681           35.87%             0 /  0 /  0

Global-route parasitics are much worse than the placement estimate that the tree stage repaired against.
Setup repair brought the slow corner back to +0.06 ps, and the hold repair that followed (244 buffers, 10 ps
margin) cost setup again:

================================ ============ ============ ============ ============
Step                             setup WNS SS setup TNS SS hold WNS FF  hold TNS FF
================================ ============ ============ ============ ============
clock tree, after repair         -24.2        -180.3       +7.2         0.0
global route                     -180.7       -11,076.4    -19.0        -904.2
global route, after repair       -42.6        -995.6       +0.4         0.0
================================ ============ ============ ============ ============

After repair the design has 106,154 cells without taps and fill, 8,814 of them hold buffers, 0.3% SLVT
and 61% utilization. The 96 failing setup endpoints are lane operand registers, output-stage registers
and the enables of split clock gates, the worst at ``u_engine.g_lane[0].u_lane.a_imag[12]_reg/D``
(-42.6 ps). They are left to the ECO on the routed layout.

Detailed routing
----------------

``flow/detail_route.tcl`` ran on 8 threads for 37 minutes, at up to 19 GB. The violations fell from
43,649 after the first pass to 486 after the fourth and to none after the ninth:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43649.
   [INFO DRT-0199]   Number of violations = 11611.
   [INFO DRT-0199]   Number of violations = 11020.
   [INFO DRT-0199]   Number of violations = 486.
   [INFO DRT-0199]   Number of violations = 24.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The routed layout has 925,734 um of wire and 1,415,144 vias. ASAP7 has no antenna rules, so the antenna
check has nothing to find.

Extracted timing and the ECO
----------------------------

The ECO stage (``flow/eco.tcl``) extracts the routed layout with the kit's rules. It read setup at SS met
by 96.2 ps and hold at FF missed on 185 endpoints. The setup figure is wrong. In a session with two
corners the extraction left the SS corner almost without wire load, and the same layout's SPEF, read back,
gives sign-off's -173.6 ps (``runs/eco.rst``):

.. code-block:: text

   routed, extracted: setup WNS 96.2 TNS 0.0 ps at SS, hold WNS -27.5 TNS -1034.8 ps at FF

Its repair then inserted 301 hold buffers with the older cells locked, and the incremental global route
stopped at once:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With ``-allow_congestion`` the route went on, but the detailed router passed 4.4 million violations at 80%
of its first pass, and in the clean-clone copy of the same stage it stopped on broken nets:

.. code-block:: text

   Error: checkConnectivity break, net _000013_

Removing the wires of every net that reaches a new or moved cell first found no wires to remove (the
repair had already dropped them) and ended the same way. The cause was not found. Both runs were stopped.

The hold repair at global routing was then given a margin of 40 ps instead of 10, from the 27.5 ps miss
plus the 0.4 ps left at global routing and some spare, and the in-place repair was switched off. Sign-off
of the same layout (``runs/signoff_first.rst``) found register hold met with 10 ps, and a 40 ps margin put
14,996 endpoints into a hold repair that did not end in 30 minutes, so the margin went back to 15 ps, with
30 ps on input ports. The in-place repair that followed is in ``runs/eco.rst``.
