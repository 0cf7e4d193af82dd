Full flow of the committed design to placement
==============================================

This run took commit 1d1e3f3 from a clean clone through ``.ci/run`` (empty HOME, ``CI=true``) and then
``make place``, so every figure comes from one build of the committed files. It is the first run with
the ``&dch``/``&nf`` mapping and setup repair at placement for the current RTL.

.. code-block:: text

   standard cells             90156     (1_synth_cells.txt)
   flip-flops                 10927
   clock gates                  211
   die (um)                 239.760 x 149.850
   core (um)                237.600 x 147.690   channels 11.935 um
   Global placement: setup WNS 4.3 ps, TNS 0.0 ps
   placed cells (no taps)     96211
   design area              20422 um^2 58% utilization
   setup WNS at SS (ps)         6.3
   setup TNS at SS (ps)         0.0
   hold WNS, all corners (ps)  -6.9
   hold endpoints failing        27

Setup is met at SS with 5% OCV and 30 ps of uncertainty, with ideal clocks and placement parasitics. The
worst path runs from the exponent unit's ``half_r`` register into a lane's shift amount (6.3 ps of slack).
The worst ring path keeps 4.6 ns. Repair at placement had little to do (9 buffers in 5 nets, one cell
swapped to another threshold voltage), because timing-driven global placement already ended at +4.3 ps.

=========================== ================================= ======================
Figure                      ``place_lanes3`` (default ABC)    ``place_final``
=========================== ================================= ======================
synthesized cells           100,883                           90,156
placed cells                102,858                           96,211
setup WNS at SS (ps)        -316.3                            +6.3
setup TNS at SS (ns)        -51.2                             0.0
failing setup endpoints     561                               0
=========================== ================================= ======================

The 27 hold misses (-6.9 ps at worst) are measured with ideal clocks before the tree, and are left to
the hold repair after clock tree synthesis.

``.ci/run`` took 2,567 s on this machine: 7.5 minutes for the bench and mutants, the rest for synthesis,
floorplan, power grid, scan swap, 30 minutes of timing-driven global placement on six threads (9 to 12
minutes in earlier runs with less load on the machine), early sign-off and the floorplan check.

Not run: clock tree, routing, extraction, sign-off timing, IR drop.
