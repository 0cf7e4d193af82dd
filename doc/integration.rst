Huambo-RBF integration notes
============================

Huambo-RBF is a hard macro with one instance in the modem. It sits between the channel estimator, which
sends snapshot blocks, and the precoder, which receives two eigenvectors per update. The radio interface
feeds it loopback samples, and the configuration ring reaches its register file. The port behaviour is
specified in the Huambo-RBF interface, and the arithmetic in the Huambo-RBF specification.

Figures that depend on the layout stand in tables with a Run column or in sentences that name their run.
They come from run ``signoff_eco2``, which took the routed layout of run ``signoff_trim``, repaired it with
a two-round ECO and built the hand-off views from it (Huambo-RBF runs, Two-round ECO on the routed layout
of signoff_trim). Where a figure comes from another run, the table or sentence names it.

**Run signoff_eco2 is signed off.** The sign-off command gave ``SIGNOFF PASS`` on its final layout, with
29 checks passed, and so did the run with the release bars. The least setup slack is 9.8 ps at SS and
the least hold slack 5.7 ps at FF, and the project's own checks pass on the same layout, clock slew
included. The layout was repaired on the routed database of ``signoff_trim`` and is not a rebuild from
a clean checkout (Huambo-RBF runs, Two-round ECO on the routed layout of signoff_trim, section What this
run does not show).

Clocks and resets
-----------------

Connect ``core_clk`` to the 983.04 MHz modem clock (32 times 30.72 Msps) and ``ring_clk`` to the
122.88 MHz configuration clock. The two are asynchronous to each other, and both must run while either
reset is asserted.

Both reset ports are active low and asynchronous. Each passes through a two-stage synchronizer inside the
macro, so you can assert and release it at any time without timing it to a clock. Hold each reset low
for at least four ``ring_clk`` periods (32.6 ns, or 32 ``core_clk`` periods), whichever of the two you
reset, because the crossing between the clocks needs that long to clear on both sides. The Huambo-RBF
interface, section Resets, gives the behaviour edge by edge.

To bring the macro up:

1. Start both clocks.
2. Assert ``core_rst_n`` and ``ring_rst_n`` for at least 32.6 ns. They can fall and rise in any order.
3. After ``ring_rst_n`` rises, keep ``ring_in_valid`` low up to the fifth ``ring_clk`` edge and send the
   first frame from the sixth.
4. After ``core_rst_n`` rises, the macro clears the status word of every context in 256 ``core_clk``
   cycles and holds ``snap_ready`` low meanwhile. It then starts from empty contexts.
5. Write the configuration registers over the ring, then start the snapshot and loopback traffic.

A core reset alone returns every register to its reset value, so write the configuration again after
one. A ring reset alone leaves the registers and the core ports untouched, but a frame passing through
the node at the time is lost.

Snapshot source
---------------

Send four beats of one subband for each update, with the subband on ``snap_tag``. The macro takes one
beat every four cycles at most and holds the fourth beat of a block until the engine is free, so a block
never waits inside the macro and the latency stays fixed. A beat with a new tag before the fourth beat of
the open block drops that block, and ``DROPPED`` counts it. A core reset drops an open block without
counting it, so restart the source at a block boundary after a core reset.

The first eigenvector beat of an update leaves exactly L = 285 ``core_clk`` cycles after the fourth beat
is taken, whatever the traffic, and updates can start every 286 cycles when blocks are waiting. The
precoder can schedule on both figures. They follow from the schedule of the Huambo-RBF algorithm at three
lanes, and the testbench measures them in every run, in CI on the RTL and in run ``signoff_eco2`` on
the final netlist, in the bench runs ``workload``, ``idle`` and ``quarter`` of the own check
``power_ratio``.

Eigenvector sink
----------------

Each update gives two beats on consecutive cycles, V column 0 then column 1, with the subband on
``eig_tag``. The stream cannot be stalled, so the precoder must take a beat in every cycle with
``eig_valid`` high.

Loopback calibration
--------------------

The radio interface sends one loopback sample every eight ``core_clk`` cycles. A sample less than four
cycles after the previous one is an overrun and sets ``OVERRUN``. To calibrate:

1. Write the window length to ``CAL_WINDOW`` (log2 of the sample count, 4 to 7).
2. Set ``CAL_ENABLE`` in ``CONTROL`` and start the loopback samples.
3. Wait until ``CAL_COUNT`` in ``STATUS`` has advanced, then read ``MEAS1`` to ``MEAS3``.
4. Set ``COEF_SOURCE`` in ``CONTROL`` to apply the measured coefficients to later blocks.

A block uses the coefficient set in force when its first beat is taken, for all four beats. Calibration
runs without snapshot traffic as well.

Configuration ring
------------------

The ring is a byte-wide daisy chain of 8-byte frames in ``ring_clk``, and it is the only way to the
register file. Insert the macro's node anywhere on the modem's ring. The node forwards every byte after
eight ``ring_clk`` cycles (65.1 ns) and decrements the hop count of every frame. Address a frame to this
node with the hop count equal to the number of nodes before it on the ring. The frame leaves with its
status byte set, and with the register value in its data bytes for a read. With both clocks at their
specified frequencies the node never answers busy, however closely the frames follow one another.

Timing at the boundary
----------------------

Each port is timed against the clock of its stream. Its budget is the part of the period that the logic
outside the macro may use, counted from the clock edge at the macro's registers. The minimum budget of
every port is 0. The macro's sign-off uses these budgets, a ``BUFx4_ASAP7_75t_R`` driving every
input, 5 fF on every output, 5% OCV, and 30 ps of setup and 8 ps of hold uncertainty.

Sign-off counts each budget from the register nearest the mean clock arrival of its clock. The hand-off
SDCs therefore give each budget as a number against the edge at the macro's clock port. An input's
``-max`` delay is its budget plus the latest arrival at that register at SS, and its ``-min`` delay is
the earliest arrival at FF. An output's ``-max`` delay is its budget less the SS arrival, and its
``-min`` delay is the FF arrival, negated. The arrivals were these:

======== ========================== =========================== ==============
Clock    Latest arrival at SS (ps)  Earliest arrival at FF (ps) Run
======== ========================== =========================== ==============
core_clk 350.11                     178.90                      signoff_eco2
ring_clk 224.11                     112.89                      signoff_eco2
======== ========================== =========================== ==============

In the functional mode the budgets and the delays of the hand-off SDC are the following, in ps.

============================================= ======== ====== ======== ======= ======== ======= ==============
Ports                                         Clock    Budget Input    Input   Output   Output  Run
                                                              -max     -min    -max     -min
============================================= ======== ====== ======== ======= ======== ======= ==============
``snap_valid``, ``snap_data``, ``snap_tag``   core_clk 410    760.11   178.90                   signoff_eco2
``snap_ready``                                core_clk 410                     59.89    -178.90 signoff_eco2
``lb_valid``, ``lb_data``                     core_clk 510    860.11   178.90                   signoff_eco2
``eig_valid``, ``eig_data``, ``eig_tag``      core_clk 460                     109.89   -178.90 signoff_eco2
``scan_in``                                   core_clk 406.9  757.01   178.90                   signoff_eco2
``scan_out``                                  core_clk 406.9                   56.79    -178.90 signoff_eco2
``ring_in_valid``, ``ring_in_data``           ring_clk 3300   3524.11  112.89                   signoff_eco2
``ring_out_valid``, ``ring_out_data``         ring_clk 3300                    3075.89  -112.89 signoff_eco2
============================================= ======== ====== ======== ======= ======== ======= ==============

The scan budget is 40% of the ``core_clk`` period. ``scan_en`` and ``scan_mode`` are held at 0 by
case analysis, so tie them to 0 at the top level in functional operation. Each reset port is bounded
to 1017.25 ps from the port to its synchronizers, without clock latency and without a hold check, and
needs no timing outside the macro.

In the shift mode both clocks run at 100 MHz and every port has 40% of the period, 4000 ps.

============================================================= ======== ======= ======= ==============
Ports                                                         Clock    -max    -min    Run
============================================================= ======== ======= ======= ==============
inputs ``snap_*``, ``lb_*``, ``scan_en``, ``scan_in``         core_clk 4350.11 178.90  signoff_eco2
inputs ``core_rst_n``, ``ring_rst_n``                         core_clk 4350.11 178.90  signoff_eco2
outputs ``snap_ready``, ``eig_*``, ``scan_out``               core_clk 3649.89 -178.90 signoff_eco2
inputs ``ring_in_valid``, ``ring_in_data``                    ring_clk 4224.11 112.89  signoff_eco2
outputs ``ring_out_valid``, ``ring_out_data``                 ring_clk 3775.89 -112.89 signoff_eco2
============================================================= ======== ======= ======= ==============

In scan mode the reset ports drive the reset trees directly, so in shift they are timed as ``core_clk``
inputs. The shift SDC holds ``scan_mode`` at 1 and leaves ``scan_en`` free, because OpenSTA passes no
clock through an ASAP7 clock gate whose test enable is held. The macro held ``scan_en`` at 1 on the SE
pins of its scan flip-flops instead.

Run ``signoff_eco2`` measured the driver's slew at the inputs as 15.1 to 48.3 ps at SS and 6.5 to
21.1 ps at FF. The budgets are exact at SS for ``-max`` and at FF for ``-min``, and at TT they lie
between.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The slack check of the sign-off command, in the run that recorded the figures of ``signoff_eco2``, found
the following worst slack at the ports, in ps. Setup is taken at SS and hold at FF.

============================================= ===== ======== ======== ==============
Ports                                         Mode  Setup    Hold     Run
============================================= ===== ======== ======== ==============
``snap_valid``, ``snap_data``, ``snap_tag``   func  +59.2    +48.4    signoff_eco2
``snap_ready``                                func  +357.2   +87.2    signoff_eco2
``lb_valid``, ``lb_data``                     func  +22.7    +43.1    signoff_eco2
``eig_valid``, ``eig_data``, ``eig_tag``      func  +318.5   +60.7    signoff_eco2
``ring_in_valid``, ``ring_in_data``           func  +4480.4  +40.5    signoff_eco2
``ring_out_valid``, ``ring_out_data``         func  +4626.8  +50.7    signoff_eco2
``core_rst_n``, ``ring_rst_n``                func  +809.3            signoff_eco2
``scan_in``                                   shift +5672.2  +34.0    signoff_eco2
``scan_out``                                  shift +5631.8  +56.1    signoff_eco2
``core_rst_n``, ``ring_rst_n``                shift +5082.0  +41.1    signoff_eco2
============================================= ===== ======== ======== ==============

In run ``signoff_eco2`` every port meets its budget in both modes. The loopback inputs have the least
margin, 22.7 ps at ``lb_data[67]`` into the estimator's ``sample`` register. The snapshot inputs keep
59.2 ps at ``snap_tag[0]``, into a clock gate enable of the input stage.

Both reset ports also meet hold in shift, where they are timed as ``core_clk`` inputs. The flow
constraints repair their paths to the ``core_clk`` synchronizers with the core inputs' margin, since the
clocks of those synchronizers arrive later than that of the reference register. The least margin is
41.1 ps at FF, from ``ring_rst_n`` into the core-side synchronizer of the ring reset. The earlier layouts
missed hold there, ``signoff_copies`` on ``core_rst_n`` by 36.8 ps at SS and ``signoff_trim`` on
``ring_rst_n`` by 9.5 ps at FF.

Timing models
~~~~~~~~~~~~~

Time the top level with the Liberty models. Read the model of a corner for setup and its early model for
hold, as with ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA. The models hold the macro's own
OCV, and a top-level derate does not reach their setup and hold arcs. They model the functional mode and
agree with the flat timing within 5 ps at the SDC's input slews and 5 fF loads (Huambo-RBF runs, Hand-off
views). In run ``signoff_eco2`` the largest difference was 2.12 ps at SS, 1.96 ps at TT and 1.79 ps at
FF. Their constraint arcs are single values, so for an input driven with a much different slew, and for
shift, time the netlist with the SPEF and the hand-off SDC of the mode instead.

Clock balancing
---------------

Each clock has its own tree inside the macro. ``core_clk`` enters at the middle of the south edge, and
its tree is built from there. Balance the macro's clock pins at the top level so that the macro's
registers clock together with those of its neighbours, which means delivering the edge to the clock pin
earlier by the mean insertion delay. The own check ``clock_figures`` reads the final layout with its SPEF
and gives the latest arrival of the rising edge at every register clock pin. The skew is the spread of
those arrivals inside the macro.

====== ======== ============= ==================== ========== ========== ==============
Corner Clock    Clock pins    Insertion delay (ps) Mean (ps)  Skew (ps)  Run
====== ======== ============= ==================== ========== ========== ==============
SS     core_clk 11,434        287.5 to 411.2       352.4      123.7      signoff_eco2
TT     core_clk 11,434        212.8 to 303.0       258.6      90.2       signoff_eco2
FF     core_clk 11,434        170.5 to 243.7       206.2      73.2       signoff_eco2
SS     ring_clk 177           214.8 to 233.0       224.1      18.1       signoff_eco2
TT     ring_clk 177           156.8 to 171.0       164.1      14.3       signoff_eco2
FF     ring_clk 177           123.5 to 135.7       129.7      12.1       signoff_eco2
====== ======== ============= ==================== ========== ========== ==============

The nine SRAM clock pins of ``core_clk`` lie within the registers' spread, 323.6 to 386.0 ps at SS in
run ``signoff_eco2``.

Sign-off also checks the spread of the clock arrival over the 628 ``core_clk`` registers behind the
ports, because every budget counts from one reference register. In run ``signoff_eco2`` the register
farthest from their mean (``u_output_stage.eig_data[29]_reg``) clocked 36.2 ps after it at SS (29.0 ps
at TT and 25.4 ps at FF). That is within the 50.9 ps that sign-off allows, and the check passed. The
port slack above already includes that spread.

The timing models carry the tree's delay on both clock pins as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which a top-level clock tree tool can read. OpenROAD's
``clock_tree_synthesis`` takes a macro's insertion delay into account unless it is given
``-no_insertion_delay``. The arcs come from
``write_timing_model`` and were not compared with the figures of the table.

Physical integration
--------------------

Outline and pins
~~~~~~~~~~~~~~~~

The macro is a rectangle of 239.760 x 149.850 um (35,928 um2), with its long axis west to east. The
outline is fixed. The nine SRAMs stand along the north edge, which has no pins. Every signal pin lies on
the outline, 0.084 um deep except ``core_clk`` at 0.240 um, and the pins of a group are two tracks apart
(0.096 um on M4). The 492 signal pins are 299 on the west edge, 137 on the east and 56 on the south, 436
of them on M4 and 56 on M5. The LEF check of run ``signoff_eco2`` found every pin of the LEF in the same
place as in the DEF. In that run the standard cells and SRAMs cover 61.7% of the core, with 107,682
placed standard cells.

================================================= ===== ===== ==== ==================== ==============
Ports                                             Edge  Layer Pins Span (um)            Run
================================================= ===== ===== ==== ==================== ==============
``snap_*``                                        west  M4    138  y 74.928 to 88.104   signoff_eco2
``lb_*``                                          west  M4    161  y 58.512 to 73.896   signoff_eco2
``eig_*``                                         east  M4    137  y 68.400 to 81.480   signoff_eco2
``ring_*`` (with ``ring_clk`` and ``ring_rst_n``) south M5    20   x 116.016 to 117.864 signoff_eco2
``core_clk``                                      south M5    1    x 119.856 to 119.880 signoff_eco2
``core_rst_n``, ``scan_*``                        south M5    35   x 121.872 to 125.160 signoff_eco2
================================================= ===== ===== ==== ==================== ==============

The 299 west pins fill 29.6 um of the edge, so leave room outside the west edge for the top-level
router to fan them out.

Keep-outs
~~~~~~~~~

The macro routes its signals on M2 to M7, and M8 and M9 carry its supply mesh, so the whole metal stack
above it belongs to the macro. The LEF obstructs M1 to M9 over the whole outline, and no top-level wire
may cross the macro on those layers. Route top-level signals around it. The macro's cells and grid stay
at least 1.071 um inside the outline. It defines no halo of its own, so set the top-level halo from what
your placer and router need for pin access on the west, east and south edges.

Power
~~~~~

``VDD`` and ``VSS`` enter only on M9. The supply pins of the LEF are the macro's top straps, which run
north to south from y = 1.071 um to y = 148.779 um. Each ``VSS`` strap lies 3.2 um west of a ``VDD``
strap.

===== ====== ========== ========== ==================== ==================== ==============
Net   Straps Width (um) Pitch (um) First strap, x (um)  Last strap, x (um)   Run
===== ====== ========== ========== ==================== ==================== ==============
VDD   13     1.6        19.2       6.48 to 8.08         236.88 to 238.48     signoff_eco2
VSS   13     1.6        19.2       3.28 to 4.88         233.68 to 235.28     signoff_eco2
===== ====== ========== ========== ==================== ==================== ==============

Under the straps the macro has an M8 mesh at the same width and pitch, sparse M7 straps every 21.6 um,
M5 and M6 straps every 5.4 um and M1 and M2 rails on every row. Because M9 is obstructed everywhere
outside the pins, including a 1.071 um strip at each end of every strap, a top-level M9 wire cannot run
onto a pin from outside the outline. Connect the top-level grid from above instead, with Pad straps
across the macro and V9 vias onto every M9 strap.

Sign-off computes the macro's static IR drop at 0.7 V with an ideal supply along the whole length of the
13 pin shapes of each net, and with the power that its power check gives for the workload run, each
SRAM counted at 1.5 mW. The drops of the macro and of the top-level grid add, so the top level has what
the macro leaves of the specification's 2% per rail, measured at the M9 straps. Run ``signoff_eco2`` gave
the figures below, at its 28.55 mW. The worst point of each rail lies at the easternmost SRAM
(``u_engine.u_context.g_bank[7]``).

===== ====================== ======================= ==============
Rail  Macro                  Left for the top level  Run
===== ====================== ======================= ==============
VSS   0.673% (4.71 mV)       1.327% (9.29 mV)        signoff_eco2
VDD   0.547% (3.83 mV)       1.453% (10.17 mV)       signoff_eco2
===== ====================== ======================= ==============

**In run signoff_eco2 the macro draws 28.55 mW, about 41 mA at 0.7 V.** These figures are estimates,
because the SRAM models give no power of their own (Huambo-RBF power, section SRAMs and IR drop). Since
the macro's figure takes every point of a strap at the ideal supply, feed each strap along its length
rather than at one end.

Scan
----

Every flip-flop of the macro is on one of 16 scan chains, stitched by location after placement.
``scan_in[i]`` starts chain i and ``scan_out[i]`` ends it. The scan flip-flops have only an inverted
output, so take the polarity of each chain from the netlist, as the own check ``scan_shift`` does. The
RTL ties ``scan_out`` low, and only the netlist holds the chains.

To shift, drive both clocks at 100 MHz from one tester edge, hold ``scan_mode`` and ``scan_en`` at 1 and
both reset ports high, and shift through ``scan_in`` and ``scan_out``. With ``scan_mode`` at 1 each reset
port drives its domain's reset directly, bypassing the synchronizers, and the SRAMs stay deselected.
``scan_en`` is the test enable of every clock gate. Shift is the only test mode that sign-off times.

======== ================================ ============================================= ==============
Chains   Length                           Content                                       Run
======== ================================ ============================================= ==============
0        726 flip-flops and one lockup    the 176 ``ring_clk`` flip-flops, the lockup   signoff_eco2
         latch                            latch, then 550 ``core_clk`` flip-flops
1 to 9   726 flip-flops each              ``core_clk`` flip-flops                       signoff_eco2
10 to 15 725 flip-flops each              ``core_clk`` flip-flops                       signoff_eco2
======== ================================ ============================================= ==============

Chain 0 starts with the ``ring_clk`` flip-flops, and every chain ends on a ``core_clk`` flip-flop. Earlier
layouts put the ``ring_clk`` flip-flops at the end of chain 15, so patterns made for them do not fit this
order. In run ``signoff_eco2`` the chains hold 11,610 scan flip-flops, and ``scan_shift`` shifted 790
cycles through all 16 on the final layout with the described length and polarity. Every scan input
drives a buffer before its chain. The chain order stands in ``build/flow/scan_chains.txt``, which
``make stitch`` writes.

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into ``build/flow/views/``. No view is
committed. On a checkout without a final layout in ``build/`` it runs the whole flow first. In run
``signoff_trim`` the flow took a little under four hours from synthesis to the final layout on 14
threads, a first global placement that was stopped included (Huambo-RBF runs, Layout with the trimmed
registers and the address lookahead). In run ``signoff_eco2`` the two ECO rounds and the final stage
took about 50 minutes on 7 threads, and the view recipe itself took about 20 minutes on 7 threads. It
ends with two checks, of the LEF against the DEF and of each timing model against the flat netlist, and
fails when either finds a difference.

============================== ===================================================================
File                           Content
============================== ===================================================================
``huambo_rbf.gds``             layout, as the final stage writes it
``huambo_rbf.lef``             abstract with signal pins, M9 supply pins and M1 to M9 obstructed
``huambo_rbf_ss.lib``          timing model at SS, for setup, and likewise ``_tt`` and ``_ff``
``huambo_rbf_ss_early.lib``    early timing model at SS, for hold, and likewise ``_tt`` and ``_ff``
``huambo_rbf.v``               netlist without fill and tap cells and without supply pins
``huambo_rbf_physical.v``      netlist with every cell and with supply pins, for LVS
``huambo_rbf.spef``            parasitics from the kit's one set of extraction rules, for every corner
``huambo_rbf_func.sdc``        boundary constraints of the functional mode
``huambo_rbf_shift.sdc``       boundary constraints of scan shift
============================== ===================================================================

The hand-off SDCs hold only the macro's boundary. The bounds of the crossings between the clocks and
the derates of the SRAMs act inside the macro and are left out. The GDS and the physical netlist are
written but not compared with anything by ``make views``.
