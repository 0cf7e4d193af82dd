Clock gates split by span
=========================

The routed layout of run ``signoff_copies`` missed the kit's 60 ps of clock pin slew at TT on 8 register
clock pins (65.7 ps) and the own clock slew script on 13 network pins (74.0 ps), and its ``core_clk``
registers spread over 188.1 ps of insertion delay at SS. These trials rebuilt the clock tree stage alone
on that run's stitched placement (``6_stitch.odb``) with 4 threads, the flow constraints of commit a64ee73
and the wire RC calibrated in run ``rc_correlation``. The figures of each tree are placement estimates
under that RC. None of the trials was routed.

``slow drivers`` counts the clock buffers and gates whose clock pins see more than 68 ps at SS, the
threshold that the stage and the ECO use. The register spread is the range of the rising clock arrival
over the 11,460 ``core_clk`` register clock pins at SS, taken on ``7_1_tree.odb`` before repair. The tree
power is OpenSTA's power of the buffers and inverters of the clock network at SS, with every clock net
at its full rate and no data activity. These buffers stand above the clock gates and run while the
block is idle, so they stand for the idle power that a tree change moves.

Cause
-----

On the tree of ``signoff_copies``, measured the same way, 34 drivers were slow and the registers spread
over 175.3 ps. 27 of the slow drivers were clock gates of 12 to 16 registers whose registers lie 41 to
70 um apart (half perimeter), with 63 to 78 ps at the gate's own output:

.. code-block:: text

   _160126_   ICGx5_ASAP7_75t_L  fanout  16 span   59.7 um worst load slew   83.0 driver out slew   77.9
   _160209__split_4  ICGx5_ASAP7_75t_L  fanout  15 span   69.7 um worst load slew   82.7 driver out slew   75.7
   _160162_   ICGx5_ASAP7_75t_L  fanout  16 span   69.2 um worst load slew   80.4 driver out slew   75.6

The gate split divided a gate's registers by count only, so a group could span the width of a unit.
Upsizing did not help: with ``ICGx8DC`` in place of ``ICGx5`` all 27 stayed over 68 ps, because the
wire of such a net carries most of the load.

Trials
------

============================================= ========= ========= ========= ========= ========= =========
Tree stage                                     gates     clock     slow      register  setup     tree
                                                         buffers   drivers   spread    after     power
                                                                             (ps)      repair    (mW)
============================================= ========= ========= ========= ========= ========= =========
``signoff_copies`` (platform RC)               934       93        34        175.3     -33.9     1.595
T1: calibrated RC, upsizing                    934       92        34                  -50.9
T2: T1, groups halved over 45 um               1,067     105       6         120.7     -66.3
T3: T2, enables buffered after the split       1,067     105       1         113.3     -93.9     1.650
T4: T3 without sink clustering and long-wire   1,067     212       2         57.0      -41.9     2.103
repair, leaf nets split at 35 um, chains
tuned on the centre of each range
============================================= ========= ========= ========= ========= ========= =========

The first row's setup is that run's own tree stage on the platform RC; the others are on the calibrated
RC, under which the same stitched placement reads -53.4 ps before any tree instead of -5.5 ps. Hold after
repair was +5.0 to +6.5 ps at FF in every trial.

In T2 the worst setup endpoints were the enables of the nine clones of one gate, ``_160142_``, which an
``AO21x1`` drove at 248 ps of slew; T3 runs ``repair_design`` after the split, which took the tree before
repair from -606.0 ps to -172.3 ps. After repair the same enables stayed worst in T3 and T4 (-93.9 and
-41.9 ps). Their path comes from ``snap_tag`` through the tag compare and, in T3, two hold buffers of
50 ps each, to gates whose clock arrives about 130 ps before the reference register's.

Decision
--------

T3 is the flow's tree stage from commit 97ba030: halving a gate's register group over 45 um takes the
slow drivers from 34 to 1 and the spread from 175.3 to 113.3 ps for 133 more gates and 0.055 mW more tree
power. T4 reaches 57.0 ps, within the aim of 100 ps, but its 107 more tree buffers take 0.45 mW more,
and the idle power of ``signoff_copies`` stood 0.233 mW under its limit of 15% of full load
(``doc/power.rst``). T4 stays a trial until the tree above the gates can be quietened while idle, for
example by gating each unit near the root.

Not checked
-----------

- None of the trees was routed, so the slew and spread after extraction are not known. The calibrated
  RC gives the clock nets below the gates the signal value, which overestimates their capacitance.
- The tree power is a proxy for idle power; the own power check on a final layout is the measure.
- The setup figures after repair vary by some tens of ps with the hold buffers that the repair puts on
  shared input paths, so the rows do not rank the trees by setup.
