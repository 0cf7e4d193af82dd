Global placement of the first full netlist
==========================================

The first netlist of the whole RTL at ``LANES`` = 4 has 151,345 cells and 18,095 um2 of cells
(``make synth``, ``build/flow/reports/1_synth_cells.txt``). The floorplan sizes the outline from it at
270.000 x 168.750 um. After the scan flop swap the placer sees 160,000 instances.

Timing-driven placement did not finish
--------------------------------------

Three timing-driven runs of ``global_placement`` stopped making progress in the resizer and were ended
after 20 to 30 minutes:

* With the netlist as synthesized, the virtual repair passed in seconds and the rebuffering that
  follows stood at its first line (``0 | +0.0% | 0 | 0 | 132873``).
* With ``remove_buffers`` ahead of placement, the virtual repair itself stood on
  ``0 | +0.0% | 0 | 0 | 0 | 133888``. A stack sample showed it in the Steiner estimate of one large net
  (``EstimateParasitics::estimateWireParasiticSteiner`` under ``RepairDesign::repairNet``).
* With ``scan_en`` kept out of repair, the rebuffering stood again. Stack samples showed it counting a
  net's pins (``odb::dbNetITermItr::size`` under ``Rebuffer::fullyRebuffer``).

The last two are the 11,397 loads of ``scan_en`` and the 157,159 supply pins of ``VDD`` and ``VSS``,
which the power grid stage connects. With the cells' supply pins disconnected during placement, the same
run rebuffered 130,000 pins in under a minute, and the whole stage took 12 minutes.

Fix
---

The global placement stage now keeps ``scan_en`` out of repair, lets go of the cells' supply pins
during placement and joins them again with ``global_connect`` afterwards. It then buffers ``scan_en`` by
location in the database: 602 buffers on 12 um tiles, 34 on 48 um tiles, 2 on 192 um tiles and one
beside the port.

============================== ================== ==================
Figure                         before             after
============================== ================== ==================
global placement stage         ended after 30 min 12 min
``scan_en`` fanout             11,397             at most 24
============================== ================== ==================

Against a wirelength-only placement of the same netlist, both taken through repair and detailed
placement (``place_plain_gp_lanes4`` and ``place_timing_gp_lanes4`` in ``runs.csv``):

============================== ================== ==================
Figure at SS                   wirelength only    timing-driven
============================== ================== ==================
setup WNS (ps)                 -959.3             -532.2
setup TNS (ns)                 -2,650             -1,516
failing setup endpoints        5,245              4,876
placed cells                   160,916            167,469
============================== ================== ==================

The wirelength-only placement took 2 minutes. Its worst paths run from the lane accumulators and
shift amounts through rounding and saturation into the working-file registers. Its hold figure of -64 ns came from a multicycle exception
of the implementation constraints that set its hold multiplier on the launching clock, which has since
been changed to count on the capturing clock.
