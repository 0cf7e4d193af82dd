Huambo-RBF integration notes
============================

Huambo-RBF is a hard macro with one instance in the modem. It sits between the channel estimator, which
sends snapshot blocks, and the precoder, which receives two eigenvectors per update. The radio interface
feeds it loopback samples, and the configuration ring reaches its register file. The port behaviour is
specified in the Huambo-RBF interface, and the arithmetic in the Huambo-RBF specification.

Figures that depend on the layout stand in tables with a Run column or in sentences that name their run.
They come from run ``clean_chain_ends``, which built the layout from a clean clone of commit 57b632e with
an empty build folder (Huambo-RBF runs, Clean rebuild with port registers at the chain ends). A single
``make signoff THREADS=14 ROUTE_THREADS=14 SIGNOFF_FLAGS=--record`` ran synthesis to GDS, the two-round
ECO, the hand-off views and sign-off. Commit bcb6349, which only cleared the pending rows of sign-off,
was pulled before any stage after synthesis. Where a figure comes from another run, the table or
sentence names it.

**Run clean_chain_ends is signed off.** The sign-off command gave ``SIGNOFF PASS`` on its final layout,
with 28 checks passed. Its record check did not apply, because the run wrote its figures as the new
record, and a second run on the same build compared that record and passed all 29 checks. The least setup slack is 13.2 ps at SS and the least hold slack 3.8 ps at FF, and the project's
own checks pass on the same layout, clock slew included. The layout is a rebuild from a clean checkout,
so no stage of it comes from an earlier run.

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
lanes, and the testbench measures them in every run, in CI on the RTL and in run ``clean_chain_ends`` on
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

======== ========================== =========================== ================
Clock    Latest arrival at SS (ps)  Earliest arrival at FF (ps) Run
======== ========================== =========================== ================
core_clk 352.48                     176.92                      clean_chain_ends
ring_clk 219.05                     110.99                      clean_chain_ends
======== ========================== =========================== ================

In the functional mode the budgets and the delays of the hand-off SDC are the following, in ps.

============================================= ======== ====== ======== ======= ======== ======= ================
Ports                                         Clock    Budget Input    Input   Output   Output  Run
                                                              -max     -min    -max     -min
============================================= ======== ====== ======== ======= ======== ======= ================
``snap_valid``, ``snap_data``, ``snap_tag``   core_clk 410    762.48   176.92                   clean_chain_ends
``snap_ready``                                core_clk 410                     57.52    -176.92 clean_chain_ends
``lb_valid``, ``lb_data``                     core_clk 510    862.48   176.92                   clean_chain_ends
``eig_valid``, ``eig_data``, ``eig_tag``      core_clk 460                     107.52   -176.92 clean_chain_ends
``scan_in``                                   core_clk 406.9  759.38   176.92                   clean_chain_ends
``scan_out``                                  core_clk 406.9                   54.42    -176.92 clean_chain_ends
``ring_in_valid``, ``ring_in_data``           ring_clk 3300   3519.05  110.99                   clean_chain_ends
``ring_out_valid``, ``ring_out_data``         ring_clk 3300                    3080.95  -110.99 clean_chain_ends
============================================= ======== ====== ======== ======= ======== ======= ================

The scan budget is 40% of the ``core_clk`` period. ``scan_en`` and ``scan_mode`` are held at 0 by
case analysis, so tie them to 0 at the top level in functional operation. Each reset port is bounded
to 1017.25 ps from the port to its synchronizers, without clock latency and without a hold check, and
needs no timing outside the macro.

In the shift mode both clocks run at 100 MHz and every port has 40% of the period, 4000 ps.

============================================================= ======== ======= ======= ================
Ports                                                         Clock    -max    -min    Run
============================================================= ======== ======= ======= ================
inputs ``snap_*``, ``lb_*``, ``scan_en``, ``scan_in``         core_clk 4352.48 176.92  clean_chain_ends
inputs ``core_rst_n``, ``ring_rst_n``                         core_clk 4352.48 176.92  clean_chain_ends
outputs ``snap_ready``, ``eig_*``, ``scan_out``               core_clk 3647.52 -176.92 clean_chain_ends
inputs ``ring_in_valid``, ``ring_in_data``                    ring_clk 4219.05 110.99  clean_chain_ends
outputs ``ring_out_valid``, ``ring_out_data``                 ring_clk 3780.95 -110.99 clean_chain_ends
============================================================= ======== ======= ======= ================

In scan mode the reset ports drive the reset trees directly, so in shift they are timed as ``core_clk``
inputs. The shift SDC holds ``scan_mode`` at 1 and leaves ``scan_en`` free, because OpenSTA passes no
clock through an ASAP7 clock gate whose test enable is held. The macro held ``scan_en`` at 1 on the SE
pins of its scan flip-flops instead.

Run ``clean_chain_ends`` measured the driver's slew at the inputs as 15.1 to 44.6 ps at SS and 6.5 to
19.1 ps at FF. The budgets are exact at SS for ``-max`` and at FF for ``-min``, and at TT they lie
between.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The slack check of the sign-off command in run ``clean_chain_ends`` found the following worst slack at
the ports, in ps. Setup is taken at SS and hold at FF.

============================================= ===== ======== ======== ================
Ports                                         Mode  Setup    Hold     Run
============================================= ===== ======== ======== ================
``snap_valid``, ``snap_data``, ``snap_tag``   func  +36.4    +41.6    clean_chain_ends
``snap_ready``                                func  +301.5   +107.9   clean_chain_ends
``lb_valid``, ``lb_data``                     func  +29.7    +45.0    clean_chain_ends
``eig_valid``, ``eig_data``, ``eig_tag``      func  +323.3   +52.3    clean_chain_ends
``ring_in_valid``, ``ring_in_data``           func  +4472.9  +42.8    clean_chain_ends
``ring_out_valid``, ``ring_out_data``         func  +4603.1  +70.4    clean_chain_ends
``core_rst_n``, ``ring_rst_n``                func  +850.0            clean_chain_ends
``scan_in``                                   shift +5690.5  +30.8    clean_chain_ends
``scan_out``                                  shift +5657.7  +126.7   clean_chain_ends
``core_rst_n``, ``ring_rst_n``                shift +5075.0  +33.1    clean_chain_ends
============================================= ===== ======== ======== ================

In run ``clean_chain_ends`` every port meets its budget in both modes. The loopback inputs have the least
margin, 29.7 ps at ``lb_valid`` into a clock gate enable of the estimator. The snapshot inputs keep
36.4 ps at ``snap_tag[3]``, into a clock gate enable of the input stage.

Both reset ports also meet hold in shift, where they are timed as ``core_clk`` inputs. The flow
constraints repair their paths to the ``core_clk`` synchronizers with the core inputs' margin, since the
clocks of those synchronizers arrive later than that of the reference register. The least margin is
33.1 ps at FF, from ``ring_rst_n`` into the core-side synchronizer of the ring reset. The earlier layouts
missed hold there, ``signoff_copies`` on ``core_rst_n`` by 36.8 ps at SS and ``signoff_trim`` on
``ring_rst_n`` by 9.5 ps at FF.

Timing models
~~~~~~~~~~~~~

Time the top level with the Liberty models. Read the model of a corner for setup and its early model for
hold, as with ``read_liberty -max`` and ``read_liberty -min`` in OpenSTA. The models hold the macro's own
OCV, and a top-level derate does not reach their setup and hold arcs. They model the functional mode, so
for shift, time the netlist with the SPEF and the hand-off SDC of the mode instead.

Each model is fitted to the flat timing at three operating points: the hand-off SDC's, a
``BUFx16f_ASAP7_75t_R`` on every data input, and an ``INVx1_ASAP7_75t_R`` on every data input with 40 fF
on every output. Its setup and hold arcs are tables over the slew at the input, and its clock-to-output
tables follow the load, so a driver or a load between those points is read by interpolation. Beyond them
the tables are extended linearly. The Liberty check compares each model with the flat timing at the SDC's
point, where the fit makes them agree, and at a second point that the fit does not use, a
``BUFx2_ASAP7_75t_R`` on every data input and 20 fF on every output. Both must agree within 5 ps
(Huambo-RBF runs, Timing models at a second operating point).

The figures below come from run ``views_second_point``, which wrote the views by the recipe of
``make views`` from commit 30ac143 on the final layout of run ``clean_chain_ends``. The differences are
model less flat, the largest at each corner. At the SDC's point every difference rounds to 0.00 ps.

====== ==================== ========================================= ==================
Corner Second point (ps)    Where                                     Run
====== ==================== ========================================= ==================
SS     -3.49                setup slack of ``lb_data[130]``, falling  views_second_point
TT     -2.84                setup slack of ``lb_data[130]``, rising   views_second_point
FF     +2.77                hold slack of ``lb_data[130]``, falling   views_second_point
====== ==================== ========================================= ==================

Models written before commit 30ac143, such as those of run ``clean_chain_ends``, agreed within 2.83 ps
at the SDC's point but missed the second point by 11.42 ps at SS (hold of ``lb_valid``), 8.39 ps at TT and
10.20 ps at FF (latest arrival at ``eig_data[59]``), because their constraints were single values and their
delay tables left out the resistance of the port wires. Rebuild them with ``make views`` before you use
them.

Clock balancing
---------------

Each clock has its own tree inside the macro. ``core_clk`` enters at the middle of the south edge, and
its tree is built from there. Balance the macro's clock pins at the top level so that the macro's
registers clock together with those of its neighbours, which means delivering the edge to the clock pin
earlier by the mean insertion delay. The own check ``clock_figures`` reads the final layout with its SPEF
and gives the latest arrival of the rising edge at every register clock pin. The skew is the spread of
those arrivals inside the macro.

====== ======== ============= ==================== ========== ========== ================
Corner Clock    Clock pins    Insertion delay (ps) Mean (ps)  Skew (ps)  Run
====== ======== ============= ==================== ========== ========== ================
SS     core_clk 11,434        285.8 to 417.2       352.0      131.3      clean_chain_ends
TT     core_clk 11,434        209.9 to 308.0       257.5      98.2       clean_chain_ends
FF     core_clk 11,434        167.0 to 246.3       204.8      79.3       clean_chain_ends
SS     ring_clk 177           208.8 to 225.2       218.4      16.3       clean_chain_ends
TT     ring_clk 177           154.1 to 166.1       160.8      12.0       clean_chain_ends
FF     ring_clk 177           122.6 to 131.7       127.7      9.1        clean_chain_ends
====== ======== ============= ==================== ========== ========== ================

The nine SRAM clock pins of ``core_clk`` lie within the registers' spread, 313.6 to 373.2 ps at SS in
run ``clean_chain_ends``.

Sign-off also checks the spread of the clock arrival over the 597 ``core_clk`` registers behind the
ports, because every budget counts from one reference register. In run ``clean_chain_ends`` the register
farthest from their mean (``u_input_stage.block_coef[10]_reg``) clocked 31.3 ps before it at SS (24.0 ps
at TT and 19.7 ps at FF). That is within the 50.9 ps that sign-off allows, and the check passed. The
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
of them on M4 and 56 on M5. The LEF check of run ``clean_chain_ends`` found every pin of the LEF in the
same place as in the DEF. In that run the standard cells and SRAMs cover 61.6% of the core, with 106,855
placed standard cells.

================================================= ===== ===== ==== ==================== ================
Ports                                             Edge  Layer Pins Span (um)            Run
================================================= ===== ===== ==== ==================== ================
``snap_*``                                        west  M4    138  y 74.928 to 88.104   clean_chain_ends
``lb_*``                                          west  M4    161  y 58.512 to 73.896   clean_chain_ends
``eig_*``                                         east  M4    137  y 68.400 to 81.480   clean_chain_ends
``ring_*`` (with ``ring_clk`` and ``ring_rst_n``) south M5    20   x 116.016 to 117.864 clean_chain_ends
``core_clk``                                      south M5    1    x 119.856 to 119.880 clean_chain_ends
``core_rst_n``, ``scan_*``                        south M5    35   x 121.872 to 125.160 clean_chain_ends
================================================= ===== ===== ==== ==================== ================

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

===== ====== ========== ========== ==================== ==================== ================
Net   Straps Width (um) Pitch (um) First strap, x (um)  Last strap, x (um)   Run
===== ====== ========== ========== ==================== ==================== ================
VDD   13     1.6        19.2       6.48 to 8.08         236.88 to 238.48     clean_chain_ends
VSS   13     1.6        19.2       3.28 to 4.88         233.68 to 235.28     clean_chain_ends
===== ====== ========== ========== ==================== ==================== ================

Under the straps the macro has an M8 mesh at the same width and pitch, sparse M7 straps every 21.6 um,
M5 and M6 straps every 5.4 um and M1 and M2 rails on every row. Because M9 is obstructed everywhere
outside the pins, including a 1.071 um strip at each end of every strap, a top-level M9 wire cannot run
onto a pin from outside the outline. Connect the top-level grid from above instead, with Pad straps
across the macro and V9 vias onto every M9 strap.

Sign-off computes the macro's static IR drop at 0.7 V with an ideal supply along the whole length of the
13 pin shapes of each net, and with the power that its power check gives for the workload run, each
SRAM counted at 1.5 mW. The drops of the macro and of the top-level grid add, so the top level has what
the macro leaves of the specification's 2% per rail, measured at the M9 straps. Run ``clean_chain_ends``
gave the figures below, at its 28.38 mW. The worst point of each rail lies at the easternmost SRAM
(``u_engine.u_context.g_bank[7]``).

===== ====================== ======================= ================
Rail  Macro                  Left for the top level  Run
===== ====================== ======================= ================
VSS   0.673% (4.71 mV)       1.327% (9.29 mV)        clean_chain_ends
VDD   0.547% (3.83 mV)       1.453% (10.17 mV)       clean_chain_ends
===== ====================== ======================= ================

**In run clean_chain_ends the macro draws 28.38 mW, about 41 mA at 0.7 V.** These figures are estimates,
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

======== ================================ ================================================ ================
Chains   Length                           Content                                          Run
======== ================================ ================================================ ================
0        726 flip-flops and one lockup    the 176 ``ring_clk`` flip-flops, the lockup      clean_chain_ends
         latch                            latch, then 550 ``core_clk`` flip-flops that end
                                          on the ``snap_ready`` register
1 to 9   726 flip-flops each              ``core_clk`` flip-flops, from an input port      clean_chain_ends
                                          register to an ``eig_*`` register
10 to 15 725 flip-flops each              ``core_clk`` flip-flops, from an input port      clean_chain_ends
                                          register to an ``eig_*`` register
======== ================================ ================================================ ================

Chain 0 starts with the ``ring_clk`` flip-flops, and each of the other 15 chains starts on an input port
register. Every chain ends on an output port register, chain 0 on the ``snap_ready`` register and the
others on registers of ``eig_*``. Such registers are timed against a data port anyway, so the scan ports
add no register to those whose clock arrival the port budgets count from. Earlier layouts put the
``ring_clk`` flip-flops at the end of chain 15, or started and ended the chains wherever their path by
location led, so patterns made for them do not fit this order. In run ``clean_chain_ends`` the chains
hold 11,610 scan flip-flops, and ``scan_shift`` shifted 790 cycles through all 16 on the final layout
with the described length and polarity. Every scan input drives a buffer before its chain. The chain
order stands in ``build/flow/scan_chains.txt``, which ``make stitch`` writes.

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into ``build/flow/views/``. No view is
committed. On a checkout without a final layout in ``build/`` it runs the whole flow first. In run
``signoff_trim`` the flow took a little under four hours from synthesis to the final layout on 14
threads, a first global placement that was stopped included (Huambo-RBF runs, Layout with the trimmed
registers and the address lookahead). In run ``clean_chain_ends`` it took about 2 hours and 17 minutes
on 14 threads, of which the two ECO rounds and the final stage took about 38 minutes. The view recipe
itself took about 25 minutes on 14 threads, and with the models fitted at three points about 39 minutes
on three threads in run ``views_second_point``. It ends with two checks, of the LEF against the DEF and
of each timing model against the flat netlist, and fails when either finds a difference.

============================== =======================================================================
File                           Content
============================== =======================================================================
``huambo_rbf.gds``             layout, as the final stage writes it
``huambo_rbf.lef``             abstract with signal pins, M9 supply pins and M1 to M9 obstructed
``huambo_rbf_ss.lib``          timing model at SS, for setup, and likewise ``_tt`` and ``_ff``
``huambo_rbf_ss_early.lib``    early timing model at SS, for hold, and likewise ``_tt`` and ``_ff``
``huambo_rbf.v``               netlist without fill and tap cells and without supply pins
``huambo_rbf_physical.v``      netlist with every cell and with supply pins, for LVS
``huambo_rbf.spef``            parasitics from the kit's one set of extraction rules, for every corner
``huambo_rbf_func.sdc``        boundary constraints of the functional mode
``huambo_rbf_shift.sdc``       boundary constraints of scan shift
============================== =======================================================================

The hand-off SDCs hold only the macro's boundary. The bounds of the crossings between the clocks and
the derates of the SRAMs act inside the macro and are left out. The GDS and the physical netlist are
written but not compared with anything by ``make views``.
