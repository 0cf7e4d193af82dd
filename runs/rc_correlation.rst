Wire RC correlation with extraction
==================================

Run ``rc_correlation`` compares the wire parasitics that the flow estimates before routing with the
extraction of the routed layout of run ``signoff_clean`` (*Sign-off from a clean checkout*): the routed
database before the ECO, ``8_route.odb``, and its SPEF ``9_eco_routed.spef``. ``flow/rc_correlation.tcl``
loads the database with the flow's libraries, the flow constraints with the clock tree built and the
platform RC, and takes every net with two or more pins: 108,076 signal nets and all 1,096 clock nets.
For each it reads the extracted wire capacitance and the sum of the resistors from the SPEF, and the same
totals from SPEFs that ``estimate_parasitics -placement`` and ``-global_routing`` write of the same
database; the routed and global-route length per layer and the via count from ``report_wire_length``; the
half-perimeter of its pins; and the Steiner length, which is the placement estimate's capacitance over the
per-micron value. It then times the layout at SS under each set of parasitics, the SPEF read back with
``read_spef`` as the flow's extraction does. The SPEF gives setup -126.3 ps and TNS -5,346.5 ps, the
figures of the ``routed, extracted`` row of that record, so the timing setup is the flow's. The run took
8 minutes on 2 threads, with the build's other settings as the Makefile exports them:

.. code-block:: text

   FLOW_BUILD=/var/cache/huambo_clean/flow CORRELATION_DIR=/var/cache/huambo_rc THREADS=2 \
       openroad -no_init -no_splash -threads 2 -exit flow/rc_correlation.tcl

Its tables are in ``rc_correlation.txt`` and the figures of every net in ``rc_nets.csv``, both in that
folder.

Wires
-----

The placement estimate gives 82% of the extracted signal capacitance and 70% of the resistance. The
global-route estimate gets the total capacitance, but it overestimates the short nets and the resistance:

.. code-block:: text

                                                 signal clock, signal RC  clock, clock RC
   nets compared                                 108076              844              252
   C extracted (pF)                              174.10             5.39             1.30
   C extracted / placement, total                 1.226            1.112            1.070
   C extracted / placement, median net            0.988            1.064            0.989
   C extracted vs placement, correlation          0.971            0.979            0.920
   C extracted / global route, total              0.991            0.988            0.884
   C extracted / global route, median net         0.673            0.926            0.806
   R extracted / placement, total                 1.423            1.372            0.998
   R extracted / placement, median net            1.741            1.505            0.977
   R extracted / global route, total              0.869            0.830            0.770
   routed / Steiner, total                        1.117            1.028            1.047
   global route / Steiner                         1.381            1.347            1.235
   Steiner / half-perimeter                       1.171            1.391            1.080
   routed vias per um                             1.512            1.415            0.743
   extracted C per routed um (fF)                0.1903           0.1876           0.1754
   extracted R per routed um (kohm)              0.0491           0.0506           0.0297

The estimator gives the clock RC only to the 252 nets that it takes for clock nets, the tree above the
clock gates. The other 844 clock nets, 782 of them driven by a clock gate, get the signal RC, so the
clock tree stage's ``set_wire_rc -clock -layer M5`` never reaches the nets to the registers. A layer
given to ``set_wire_rc -clock`` also adds a via stack to M5 at every clock pin (four resistors, 63 ohm),
and it stays in force after a later ``set_wire_rc -clock`` with plain values.

The error grows with the length. Routed wires are 6% shorter than the Steiner tree below 2 um and 18%
longer above 50 um, and the extracted capacitance per micron rises with them:

.. code-block:: text

   length        nets       C  routed/       C       C       C       R       R       R
   (um)                 share  Steiner     x/p   x/cal  x/long     x/p   x/cal  x/long
   0-2          63763   0.054    0.935   0.937   0.766   0.725   1.814   1.455   1.569
   2-5          19815   0.064    1.033   1.042   0.852   0.807   1.725   1.267   1.405
   10-25         6911   0.131    1.077   1.183   0.968   0.916   1.329   0.918   1.036
   25-50         4994   0.214    1.121   1.200   0.982   0.929   1.279   0.879   0.994
   50-100        3608   0.335    1.184   1.341   1.097   1.038   1.306   0.892   1.010
   100-Inf        820   0.137    1.178   1.363   1.115   1.056   1.286   0.875   0.992

(x extracted, p placement with the platform RC, cal and long the two calibrations below.) Signal nets
run 30% on M3, 25% on M4 and 17% on M2; the clock nets above the gates 42% on M4 and 41% on M5. A
least-squares fit of each net's extracted C to its routed length per layer gives 0.165 to 0.221 fF/um,
3% to 17% over the platform's layer table; the fit of R gives 0.011 to 0.033 kohm/um, under the table,
plus 16.7 ohm per via. At 1.5 vias per routed micron the vias carry about half of a signal net's
resistance, which the per-micron estimate does not model.

Calibrated values
-----------------

Each value is the extracted total over a group of nets divided by their total Steiner length, so it
holds the detour and the vias; for R the estimate's fixed 13.2 ohm pin resistors are taken off first.
The signal value covers the nets that get the signal RC, the clock value the 252 that get the clock RC:

============================ ========== ========== ================ ================
kohm/um, fF/um               platform   tree stage all nets         nets of 25 um up
============================ ========== ========== ================ ================
signal R                     0.03232    0.03232    0.04857          0.04257
signal C                     0.17332    0.17332    0.2119           0.2238
clock R                      0.05140    0.01930    0.02864          0.02864
clock C                      0.14455    0.17159    0.1837           0.1837
============================ ========== ========== ================ ================

No layer choice fits: the signal C is above every layer of the table, and M4 for the clock would give
its C 3% high but R 29% low, with a via stack at every pin. The all-net signal value matches the total,
but on the nets over 25 um, which hold 69% of the signal capacitance, it puts 12% to 14% too much R and
up to 10% too little C. The value of the nets of 25 um and more matches them within 1% in R and 8% in C,
and puts 24% to 38% too much C on the nets under 5 um. The proposal is the second, for the
placement and clock tree stages in place of ``set_wire_rc -clock -layer M5``:

.. code-block:: tcl

   set_wire_rc -signal -resistance 0.0426 -capacitance 0.224
   set_wire_rc -clock -resistance 0.0286 -capacitance 0.184

Timing
------

Setup at SS of the routed layout, and for the 200 worst endpoints under the SPEF the estimate's slack
minus the extracted one, their correlation and how many of the estimate's own 200 worst are among them:

=================================== ========= ========= ========= ========= ========= ====== ======
Parasitics                          WNS (ps)  TNS (ps)  mean diff rms diff  worst     corr.  common
=================================== ========= ========= ========= ========= ========= ====== ======
extracted SPEF                      -126.3    -5,346.5  0.0       0.0       0.0       1.000  200
placement, platform RC              -25.2     -252.6    150.8     171.4     286.2     -0.129 46
placement, clock on M5 (tree stage) -19.6     -95.8     150.6     170.0     288.0     -0.142 46
global route, platform layer RC     -48.4     -424.8    57.2      64.6      134.4     0.412  115
placement, calibrated on all nets   -76.1     -2,799.7  60.4      86.5      193.0     0.083  83
placement, proposed values          -85.1     -3,428.0  53.5      81.4      185.8     0.055  82
=================================== ========= ========= ========= ========= ========= ====== ======

The proposed values take 65% of the bias out of the worst endpoints and bring TNS to 64% of the
extraction's, but they do not give the order of the endpoints: the estimate's worst endpoint stays
``u_estimator.sample[145]_reg/D`` while the extraction's is ``u_engine.g_lane[0].u_lane.a_real[11]_reg/D``.

The clock tree checkpoint ``7_cts.odb`` was timed the same way in one session per set of values, which
estimates, reads the constraints with the tree built and estimates again, so that the port budgets
take their reference register on those parasitics:

======================================= ========= ========== ======== =========
Values on ``7_cts.odb``                 WNS (ps)  TNS (ps)   failing  hold FF
======================================= ========= ========== ======== =========
tree stage, clock on M5                 -53.6     -476.9     15       +2.4
proposed (nets of 25 um and more)       -171.2    -13,425.8  342      +1.6
calibrated on all nets                  -176.9    -10,833.9  290      -0.6
======================================= ========= ========== ======== =========

The stage itself recorded -39.6 ps; its session chose the port references on other parasitics, and the
difference was not traced. The worst endpoints are the enables of split clock gates under every set.
With the proposed values the clock tree stage reads figures close to those of global routing on the same
netlist before its repair, -170.0 ps and -10,484.6 ps of TNS, though on other endpoints, since the worst
path of global routing is the broken route below.

The worst path at global routing in run ``signoff_clean`` (-169.9 ps) runs through one broken route.
``net13543``, from ``hold13543/Y`` on the path from ``lb_data[98]``, has a global route of 1,654.7 um for
8.0 um of Steiner tree and 18.5 um of routed wire; the global-route estimate gives it 145.6 fF against
3.9 fF extracted. Estimated from the guides saved in the routed database, the same net with the same
capacitance gives that path -38.7 ps instead; the cause of that difference was not traced.

Not checked
-----------

- The values come from one layout and were not tried in a build; their effect on the repairs of the
  placement and clock tree stages, on runtime and on hold is unknown.
- Hold at FF on the routed layout and the FF corner as a whole were not compared, nor the clock skew
  and latency under each set of parasitics, which may be what orders the worst endpoints differently.
- Coupling was taken as the SPEF is read by the flow, grounded at full value; the effect of the
  neighbours' switching is not modelled.
- ``set_layer_rc`` for the global-route estimate was not recalibrated, although it overestimates R by
  15% and the short nets' C; the per-layer fit above is the starting point.
- The clock nets below the gates keep the signal RC, which overestimates their C by 10% with the
  all-net value and by 16% with the proposed one. The estimator's choice of clock nets was seen on the
  routed database only.
- ``8_1_grt.odb`` was not used; the global-route figures come from the guides of the routed database.
