Synthesis script and setup repair at placement
==============================================

Two placements of one RTL snapshot (the three-lane RTL as it stood before the last engine commit, copied
into each build folder) compared ABC's default script with a script that maps with ``&dch`` and
``&nf -D 1017`` and leaves out ``dc2``. A third step ran ``repair_timing`` on the second placement.
Everything else was the flow of the time: timing-driven global placement, ``repair_design``, detailed
placement, ideal clocks, placement parasitics, SS with 5% OCV.

Cause
-----

The worst paths of the default script run through the final adders of the reciprocal square root and of
the lane products, mapped as chains of ``AO21`` and ``OA21`` cells:

.. code-block:: text

   u_engine.u_rsqrt.final_square_10[3]_reg/CLK -> ... 17 x AO21/OA21/OA211 ... -> u_engine.u_rsqrt.m_q_11[12]_reg/D
   1135.2 ps arrival, -176.3 ps slack

ABC's ``dc2`` restructures the Kogge-Stone adders that Yosys maps from ``lcu_kogge_stone.v`` back into
ripple carries. On a 34-bit register-to-register add at RVT SS it gave 889 ps, and ``&dch``/``&nf`` 462 ps.

Results
-------

========================== ================= ================= ========================
Figure                     default script    ``&dch``/``&nf``  ``&dch``/``&nf`` + repair
========================== ================= ================= ========================
synthesized cells          100,691           90,505            90,505
placed cells               102,324           96,911            96,934
setup WNS at SS (ps)       -176.3            -175.4            -3.1
setup TNS at SS (ps)       -30,076           -6,467            -15.5
failing setup endpoints    551               55                11
hold WNS, ideal clocks     -10.2             -6.0              not measured
SLVT share of cells        3.5%              0.0%              0.0%
========================== ================= ================= ========================

The repair pass (``repair_timing -setup -repair_tns 100`` on the legal placement, then detailed placement
again) resized 189 cells, 143 of them by threshold voltage, and added 16 buffers and 7 clones. The 11
endpoints left, all in the seed and square stage of the reciprocal square root, miss by 3.1 ps at most,
within the 5% of the period (51 ps) that placement may leave to the clock tree and routing.

Fix
---

``flow/synth.tcl`` now maps with the ``&dch``/``&nf`` script, and ``flow/place.tcl`` repairs setup
timing on the legal placement. The ``dch``/``nf`` mapping chooses LVT for most cells, so the SLVT share
fell to zero. The committed RTL has moved on by one engine commit since the snapshot; its own figures come
from the next full run.

Not checked: hold with a clock tree, routing, and the power effect of the LVT share.
