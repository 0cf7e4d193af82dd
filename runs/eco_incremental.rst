Incremental ECO on the routed layout
====================================

Run ``eco_incremental`` applies ``flow/eco.tcl`` to the routed layout of run ``signoff_clean``
(``runs/signoff_clean.rst``). ``8_route.odb`` was copied into a build folder of its own, and the stage ran
there on 8 threads with ``ECO_REPAIR = 1`` and ``ECO_HOLD_MARGIN_PS = 5``:

.. code-block:: text

   openroad -no_init -no_splash -threads 8 -exit flow/eco.tcl > $FLOW_BUILD/logs/9_eco.log 2>&1

The environment matched the ``eco`` rule of the Makefile: ``FLOW_BUILD`` pointed at that folder and
``THREADS = 8``. The figures below come from that log and its ``reports/9_eco.txt``. The whole stage took
23.5 minutes, 14.3 of them in detailed routing.

Cause
-----

The old stage extracted the layout in the same session that later routed it. ``extract_parasitics``
does not just read the wires: it rewrites every signal wire in tree order. Decoding all of them before
and after extraction on ``8_route.odb`` gave:

=============================== ============ ==================
Wires of 109,172 nets           as routed    after extraction
=============================== ============ ==================
encoded entries                 14,530,673   6,392,123
patches (rectangles)            226,226      0
segments, ascending             1,157,896    611,902
segments, descending            0            599,784
segments of zero length         0            479
nets marked ordered             0            109,172
=============================== ============ ==================

The detailed router expects segments that ascend. It read the descending and zero-length ones as
``Error2: bp.y() >= ep.y()``, and with the patches gone it ended its first pass with 5 million
violations (run ``eco_first``, ``runs/eco.rst``). Guides were not the cause, since the database holds
1,295,134 of them. Pin access was not the cause either, because the router recomputes it on every call.
With the wires untouched the router keeps them: run on the unchanged ``8_route.odb``, it ended its
first pass with 0 violations and the same 949,477 um of wire and 1,429,321 vias.

Three further faults appeared on the way to an incremental ECO:

* ``global_route -end_incremental`` removes the wire of every net it reroutes. Those include the nets of
  cells that only changed their Vt and the nets of cells that got their master back. In one trial it
  removed 569 wires beyond those of the new nets, four of them on clock nets.
* Clock gates made dont-touch stop ``repair_design`` with ``RSZ-3006`` when it buffers an enable net.
* Read over a bare SPEF, a net changed by the repair kept its extracted parasitics. The Q net of
  ``u_engine.u_working_file.storage[134]_reg`` went from 21.2 fF to 4.9 fF when it was split. Its hold
  path to ``g_bank[1]`` ``wd_in[56]`` went from +24.6 ps to -8.8 ps after rerouting, while the repair
  still saw it as met. That trial was rejected with hold at -8.8 ps on 4 endpoints.

Fix
---

``flow/eco.tcl`` copies every signal wire into its net's global wire before extraction, and puts the copy
back afterwards. It also clears the ordered mark, so that the router and the second extraction read the
router's own wires. The stage then:

* swaps the slow clock drivers to a faster Vt. A larger buffer or clock gate of this kit moves a pin of
  the clock net, so an upsized driver would leave its clock wire short of the pin. A Vt swap leaves the
  cell, its pins and the wires where they are;
* puts a placement estimate under the SPEF, so that the resizer estimates again every net it changes;
* makes the clock nets, clock buffers and inverters dont-touch, runs ``repair_design``, the setup repair
  and the hold repair inside ``global_route -start_incremental`` and ``-end_incremental``, and puts back
  any clock gate or register on a clock net that the repair resized, apart from Vt swaps;
* legalizes with every cell that kept its footprint, place and orientation locked, and without the
  fallback that freed every cell;
* restores from a second copy the wires that the incremental global route removed from nets the ECO did
  not change, and removes the wires of the touched nets only. It rejects the ECO if a clock net would
  lose its wire or a net to route has no guides;
* runs ``detailed_route``, which routes only the nets without wires, writes the database, extracts
  again and rejects the ECO if any of the six figures got worse.

.. code-block:: text

   eco: clock slew pass 1, 32 slow drivers, 32 swapped to a faster Vt
   [INFO RSZ-0038] Inserted 130 buffers in 159 nets.
   [INFO RSZ-0051] Resized 56 instances: 8 up, 0 up match, 0 down, 48 VT
   [INFO RSZ-0032] Inserted 24 hold buffers.
   eco: 6 cells on clock nets put back to their master
   eco: wires of 207 nets restored from their copies
   eco: 120 cells added, 425 nets touched, 425 nets without wires before and 0 wires removed
   [INFO DRT-0199]   Number of violations = 9298.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:34:50, elapsed time = 00:14:18, memory = 20404.96 (MB), peak = 21912.71 (MB)
   eco: the router changed 755 kept wires, 13 of them on clock nets (_081134_, _081215_, _081221_, _081154__split_1, _081198__split_1)
   eco: 1 clock drivers newly over 72 ps: _161641__split_1

Result
------

=============================== ========= ========= ==============================
Figure                          before    after     previous ECO (full reroute)
=============================== ========= ========= ==============================
setup WNS at SS (ps)            -126.3    -97.4     -120.9
setup endpoints failing         179       84        not noted
hold WNS at FF (ps)             -3.5      +5.5      -52.2
hold endpoints failing          1         0         169
max slew violations             589       43        not noted
clock drivers over 72 ps at SS  32        16        not noted
clock pin slew at TT (ps)       73.9      68.9      106.5 (sign-off)
clock pins over 60 ps at TT     90        33        100 (sign-off)
routing time (min)              --        14.3      63
=============================== ========= ========= ==============================

The ECO was accepted and wrote ``9_eco.odb``. The clock pin slews at TT come from
``scripts/clock_slew.tcl`` on the flow's own SPEF in both modes; the previous ECO's were measured at
sign-off. Setup TNS went from -5,346.5 to -2,085.4 ps. The worst setup path still runs into a lane
operand register.

The accepted run was the seventh trial. A repeat of it gave the same figures, and the table comes from
that repeat. Of the earlier trials, three stopped: at ``RSZ-3006``, at the four clock nets that lost
their wires, and at ``EST-0104`` (``inconsistent parasitics state``) when the Vt swaps came after the
placement estimate. One more was stopped in detailed routing while the wires missing after the global
route were traced. Two trials were rejected: one on the hold loss above, and one on slow clock drivers,
which went from 32 to 34 while setup reached -99.5 ps, hold +5.5 ps and slew 41.

Not checked
-----------

Sign-off and the final stage were not run on this layout, so DRC beyond the router's own check, LVS,
equivalence and the sign-off slack and clock figures are open. While clearing its violations, the
detailed router rerouted 755 kept wires, 13 of them on clock nets. The stage does not mark wires fixed,
so it cannot prevent this; it reports the count, and the six figures judge the effect. One clock driver,
``_161641__split_1``, went from 71.9 ps to just over 72 ps through coupling; its own wire was not
rerouted. The
kit has no antenna rules, so the antenna report is empty. ``runs/runs.csv`` does not hold this run.
