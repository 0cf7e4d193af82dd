ECO on the routed layout
========================

Runs ``extraction_check`` and ``eco_first`` work on the routed layout of run ``route_first``
(``runs/route.rst``) and the sign-off result of run ``signoff_first``. The first found why the flow's
extracted timing disagreed with sign-off. The second is the first in-place repair of a routed Huambo-RBF
that ended without router violations. Its build folder was lost with the machine, so the figures below are
those written down while it ran, and only the router's error line is quoted.

Flow extraction against sign-off
--------------------------------

On the layout of ``signoff_first`` the ECO stage read setup +96.2 ps at SS, while sign-off read -173.6 ps
on 360 endpoints. Writing the flow's SPEF and reading it back in a new session gave -173.6 ps on the same
path as sign-off. In a session that holds the SS and FF corners, ``extract_parasitics`` puts almost no
wire load on the SS corner, so the +96.2 ps of ``runs/route.rst`` is an artefact and not a better result.
The ECO and final stages now extract with ``extract_and_read`` (``flow/setup.tcl``), which writes the
SPEF and reads it back, and they time the same parasitics as sign-off.

The same layout also showed two faults of the shift-mode constraints. The functional crossing bound from
``core_clk`` caught the path from ``core_rst_n`` to the acknowledgment synchronizer (-3.564 ns of setup),
and ``ring_rst_n`` was referenced to ``ring_clk`` although it also reaches ``core_clk`` registers (-108.9 ps
of hold). Both reset ports now have the shift period as their bound and the core clock's mean arrival as
their reference, and the worst shift-mode hold on that layout went to +3.2 ps.

In-place repair
---------------

``flow/eco.tcl`` times the extracted layout and, with ``ECO_REPAIR = 1``, repairs it in this order:

================================ ==============================================================
Step                             Result in ``eco_first``
================================ ==============================================================
clock drivers over 72 ps at SS   32 upsized, then 7, then 1; three ``ICGx8DC`` gates stay slow
``repair_design``                188 nets over the slew limit, 150 buffers, 35 cells resized
``repair_timing -setup``         +0.4 ps estimated, 155 cells resized and 131 changed in Vt
``repair_timing -hold``          220 buffers at a 5 ps margin
legalization                     failed on an upsized clock gate with padding, passed without
================================ ==============================================================

A 15 ps hold margin put 3,503 endpoints and 3,580 buffers into the hold repair, so the ECO uses 5 ps, which
is enough because it times the SPEF that sign-off reads. The repair added 370 cells and touched 1,333
nets.

Routing after the repair
------------------------

Two ways of keeping the old wires failed. With only the touched nets' wires removed, and after an
incremental global route, the detailed router read degenerate segments from the kept wires and ended its
first pass with about 5 million violations:

.. code-block:: text

   Error2: bp.y() >= ep.y()

The stage therefore removes the wires of every signal net and routes the whole layout again from new
guides. The detailed router took the violations from 43,922 after its first pass to none in about
35 minutes on 8 threads.

Result
------

=========================== ============ ============ ============ ============
Layout                      setup WNS SS setup TNS SS setup ends   hold WNS FF
=========================== ============ ============ ============ ============
routed, extracted           -173.6       not noted    360          -41.7
after the ECO, extracted    -139.0       -5,176.6     150          -42.7
=========================== ============ ============ ============ ============

The flow's hold figures include the 30 ps margin that the flow constraints put on input ports. The
repair met setup on the placement estimate, but the full reroute laid the long nets differently, and
setup was 139.0 ps short again. The worst paths still run from the working-file read registers to the
lane operand registers, about 100 um apart (``g_read[0].low_a[13]`` at x = 163 um feeding lane 0 at
x = 62 um). Hold failed on 198 endpoints after the reroute against 70 before. Slew after the ECO was not
measured in this run. The stage is on, since it gains 34.6 ps of setup and clears most setup endpoints,
and a reroute that leaves router violations is rejected and the layout from before the repair goes on.

Not tried yet: resistance-aware global routing for the reroute, a second repair round on the rerouted
layout, and placing the lane operand registers nearer the working file.
