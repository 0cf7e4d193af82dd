Placement at three lanes
========================

This run took the RTL at ``LANES`` = 3, with the working file cut to 80 entries and the engine's
controls issued from flops, through every stage of the flow (``make place``). It fixed the outline.

Outline
-------

Synthesis gave 100,883 cells of 13,520.3 um2 (LEF area) and nine SRAMs of 5,969.0 um2. At the
starting utilization of 54% the core needs (13,520.3 + 5,969.0) / 0.54 = 36,091 um2. With the die at
1.6:1 and a margin of 1.08 um on every side, (1.6 d - 2.16)(d - 2.16) = 36,091 gives a die height d of
152.0 um, which the row grid (0.27 um) makes 152.010 um.

=================== ===================== ====================
Item                Size (um)             Note
=================== ===================== ====================
die                 243.216 x 152.010     1.6:1
core                241.056 x 149.850     555 rows
SRAM row            42.000 high           flush with the core top, 0.030 um below it for the M4 track grid
channels            12.367 wide           eight, under soft blockages, 2 um halos inside
=================== ===================== ====================

The core holds 19,489.3 um2 of cells and SRAMs in 36,122 um2, or 53.95%.

Results
-------

From ``build/flow/reports/5_place.txt``:

.. code-block:: text

   placed cells (no taps)                 102858
   SLVT share (%)                            3.5
   cell area (um2)                       14617.7
   design area                        Design area 20738 um^2 57% utilization.
   setup WNS at SS (ps)                   -316.3
   setup TNS at SS (ps)                 -51205.6
   hold WNS, all corners (ps)               -0.8
   setup endpoints failing                   561
   hold endpoints failing                      1

============================== ===================== =====================
Figure                         four lanes            three lanes
============================== ===================== =====================
synthesized cells              151,345               100,883
placed cells                   167,469               102,858
setup WNS at SS (ps)           -532.2                -316.3
setup TNS at SS (ns)           -1,516                -51.2
failing setup endpoints        4,876                 561
============================== ===================== =====================

The worst paths, with ideal clocks and placement parasitics at SS with 5% OCV:

================================================= ================================================== ==========
Startpoint                                        Endpoint                                           Slack (ps)
================================================= ================================================== ==========
``u_engine.u_rsqrt.estimate_carry_4_reg``         ``u_engine.u_rsqrt.y_5[20]_reg``                   -316.3
``u_engine.g_lane[0].u_lane.shift_amount[0]_reg`` ``u_engine.u_working_file.pending_data[28]_reg``   -243.8
``u_engine.g_lane[1].u_lane.imag_2[6]_reg``       ``u_engine.g_lane[1].u_lane.product_imag[36]_reg`` -237.5
``u_engine.u_rsqrt.final_root_11[50]_reg``        ``u_engine.u_rsqrt.slot_sqrt[20]_reg``             -230.8
================================================= ================================================== ==========

They are the Newton step of the reciprocal square root, the lane's write-back shift into the
working file and the lane multiplier. No port, crossing or SRAM path fails. Hold is not repaired before
the clock tree. Global placement took about 9 minutes and repair with detailed placement about 2 (file times of the checkpoints).

Not run: clock tree, routing and sign-off timing. The SRAMs have typical-only views, so their paths rest
on an estimate.
