Huambo-RBF integration notes
============================

Huambo-RBF is a hard macro with one instance in the modem. It sits between the channel estimator, which
sends snapshot blocks, and the precoder, which receives two eigenvectors per update. The radio interface
feeds it loopback samples, and the configuration ring reaches its register file. The port behaviour is
specified in the Huambo-RBF interface, and the arithmetic in the Huambo-RBF specification.

Figures that depend on the layout stand in tables with a Run column or in sentences that name their run.
They come from run ``release_build2``, release 1.2 (Huambo-RBF runs, Release 1.2 rebuild), and are
also those of runs ``release_rebuild`` and ``release_rebuild2``, each one ``make signoff`` with the
Makefile's defaults on a clean checkout of commit 8a7e8b3 with an empty build folder. The first
rebuilt the same layout and views byte for byte, and the second gave the same figures (Huambo-RBF runs,
Release 1.2 in one make). Where a figure comes from another run, the table or sentence names it.

**Run release_build2 is signed off.** The sign-off command gave ``SIGNOFF PASS`` on its final layout,
with 28 checks passed. Its record check did not apply, because the run wrote its figures as the new
record. A second run on the same build with ``--release`` compared that record and passed all 29
checks. The least setup slack is 15.8 ps at SS and the least hold slack 7.4 ps at FF, and
the project's own checks pass on the same layout, clock slew included. Runs ``release_rebuild`` and
``release_rebuild2`` each gave ``SIGNOFF PASS huambo_rbf: 29 passed`` on the same layout, with that
record compared, and ``signoff run --release`` on ``release_rebuild2``'s build gave
``SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

Release 1.3
-----------

Release 1.3 is release 1.2 with the per-subband context clear added as an ECO on its routed layout
(run ``release13_build``, Huambo-RBF runs, Context clear ECO on release 1.2). For integration it changes
only the following.

================================ =====================================================================
Item                             Release 1.3
================================ =====================================================================
ports, pins, outline             unchanged; the LEF equals release 1.2's byte for byte
register map                     ``CTX_CLEAR`` at 0x44 (Huambo-RBF interface, Context clear); a read of
                                 0x44 answers status 0x00 and data 0, where release 1.2 answered 0x02
timing models                    written from the ECO layout into ``build/eco/ctx_clear/flow/views/``;
                                 no table value differs from release 1.2's by more than 2.22 ps at SS,
                                 1.52 ps at TT and 1.17 ps at FF
scan                             chains 11, 12 and 14 hold 672 flip-flops, one more than in release 1.2
power                            see the Huambo-RBF power report, Release 1.3
================================ =====================================================================

To restart the tracking of subband n, for example after its carrier is removed, write n to
``CTX_CLEAR``. You need not stop the snapshot stream, and an update of n in flight sends its
eigenvectors as usual. The figures in the rest of this note are release 1.2's unless a table names run
``release13_build``.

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
lanes, and the testbench measures them in every run, in CI on the RTL and in run ``release_build2`` on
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
core_clk 336.72                     170.71                      release_build2
ring_clk 148.48                     74.51                       release_build2
======== ========================== =========================== ================

In the functional mode the budgets and the delays of the hand-off SDC are the following, in ps.

============================================= ======== ====== ======== ======= ======== ======= ================
Ports                                         Clock    Budget Input    Input   Output   Output  Run
                                                              -max     -min    -max     -min
============================================= ======== ====== ======== ======= ======== ======= ================
``snap_valid``, ``snap_data``, ``snap_tag``   core_clk 410    746.72   170.71                   release_build2
``snap_ready``                                core_clk 410                     73.28    -170.71 release_build2
``lb_valid``, ``lb_data``                     core_clk 510    846.72   170.71                   release_build2
``eig_valid``, ``eig_data``, ``eig_tag``      core_clk 460                     123.28   -170.71 release_build2
``scan_in``                                   core_clk 406.9  743.62   170.71                   release_build2
``scan_out``                                  core_clk 406.9                   70.18    -170.71 release_build2
``ring_in_valid``, ``ring_in_data``           ring_clk 3300   3448.48  74.51                    release_build2
``ring_out_valid``, ``ring_out_data``         ring_clk 3300                    3151.52  -74.51  release_build2
============================================= ======== ====== ======== ======= ======== ======= ================

The scan budget is 40% of the ``core_clk`` period. ``scan_en`` and ``scan_mode`` are held at 0 by
case analysis, so tie them to 0 at the top level in functional operation. Each reset port is bounded
to 1017.25 ps from the port to its synchronizers, without clock latency and without a hold check, and
needs no timing outside the macro.

In the shift mode both clocks run at 100 MHz and every port has 40% of the period, 4000 ps.

============================================================= ======== ======= ======= ================
Ports                                                         Clock    -max    -min    Run
============================================================= ======== ======= ======= ================
inputs ``snap_*``, ``lb_*``, ``scan_en``, ``scan_in``         core_clk 4336.72 170.71  release_build2
inputs ``core_rst_n``, ``ring_rst_n``                         core_clk 4336.72 170.71  release_build2
outputs ``snap_ready``, ``eig_*``, ``scan_out``               core_clk 3663.28 -170.71 release_build2
inputs ``ring_in_valid``, ``ring_in_data``                    ring_clk 4148.48 74.51   release_build2
outputs ``ring_out_valid``, ``ring_out_data``                 ring_clk 3851.52 -74.51  release_build2
============================================================= ======== ======= ======= ================

In scan mode the reset ports drive the reset trees directly, so in shift they are timed as ``core_clk``
inputs. The shift SDC holds ``scan_mode`` at 1 and leaves ``scan_en`` free, because OpenSTA passes no
clock through an ASAP7 clock gate whose test enable is held. The macro held ``scan_en`` at 1 on the SE
pins of its scan flip-flops instead.

Run ``release_build2`` measured the driver's slew at the inputs as 15.1 to 58.8 ps at SS and 6.5 to
23.8 ps at FF. The budgets are exact at SS for ``-max`` and at FF for ``-min``, and at TT they lie
between.

Slack at the ports
~~~~~~~~~~~~~~~~~~

The slack check of the sign-off command in run ``release_build2`` found the following worst slack at
the ports, in ps. Setup is taken at SS and hold at FF.

============================================= ===== ======== ======== ================
Ports                                         Mode  Setup    Hold     Run
============================================= ===== ======== ======== ================
``snap_valid``, ``snap_data``, ``snap_tag``   func  +28.7    +70.0    release_build2
``snap_ready``                                func  +323.6   +110.2   release_build2
``lb_valid``, ``lb_data``                     func  +28.6    +51.7    release_build2
``eig_valid``, ``eig_data``, ``eig_tag``      func  +251.7   +49.1    release_build2
``ring_in_valid``, ``ring_in_data``           func  +4524.8  +52.7    release_build2
``ring_out_valid``, ``ring_out_data``         func  +4685.6  +41.9    release_build2
``core_rst_n``, ``ring_rst_n``                func  +771.2            release_build2
``scan_in``                                   shift +5671.1  +44.3    release_build2
``scan_out``                                  shift +5648.0  +97.7    release_build2
``core_rst_n``, ``ring_rst_n``                shift +4973.3  +57.7    release_build2
============================================= ===== ======== ======== ================

In run ``release_build2`` every port meets its budget in both modes. The loopback inputs have the least
margin, 28.6 ps at ``lb_data[159]`` into the estimator's sample register. The snapshot inputs keep
28.7 ps at ``snap_tag[3]``, into a clock gate enable of the input stage.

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

The figures below come from the views of run ``release_build2``, written by ``make views``. The
differences are model less flat, the largest at each corner. At the SDC's point every difference
rounds to 0.00 ps.

====== ==================== ========================================= ==================
Corner Second point (ps)    Where                                     Run
====== ==================== ========================================= ==================
SS     -3.14                setup slack of ``snap_valid``, falling    release_build2
TT     -3.76                setup slack of ``snap_valid``, rising     release_build2
FF     +2.99                hold slack of ``snap_valid``, falling     release_build2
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
SS     core_clk 10,570        285.5 to 388.9       336.1      103.4      release_build2
TT     core_clk 10,570        209.8 to 284.6       248.0      74.8       release_build2
FF     core_clk 10,570        167.0 to 231.1       198.7      64.1       release_build2
SS     ring_clk 177           122.0 to 160.5       149.9      38.6       release_build2
TT     ring_clk 177           89.4 to 118.0        109.8      28.6       release_build2
FF     ring_clk 177           71.4 to 94.5         87.6       23.1       release_build2
====== ======== ============= ==================== ========== ========== ================

The nine SRAM clock pins of ``core_clk`` lie within the registers' spread, 324.2 to 339.7 ps at SS in
run ``release_build2``, against the registers' mean of 336.1 ps.

Sign-off also checks the spread of the clock arrival over the 597 ``core_clk`` registers behind the
ports, because every budget counts from one reference register. In run ``release_build2`` the register
farthest from their mean (``u_input_stage.beat_tag[7]_reg``) clocked 32.0 ps after it at SS (24.2 ps
at TT and 19.6 ps at FF). That is within the 50.9 ps that sign-off allows, and the check passed. The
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
the macro leaves of the specification's 2% per rail, measured at the M9 straps. Run ``release_build2``
gave the figures below, at its 28.34 mW. The worst point of each rail lies at the easternmost SRAM
(``u_engine.u_context.g_bank[7]``).

===== ====================== ======================= ================
Rail  Macro                  Left for the top level  Run
===== ====================== ======================= ================
VSS   0.672% (4.71 mV)       1.328% (9.29 mV)        release_build2
VDD   0.546% (3.82 mV)       1.454% (10.18 mV)       release_build2
===== ====================== ======================= ================

**In run release_build2 the macro draws 28.34 mW, about 40 mA at 0.7 V.** These figures are estimates,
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
0        672 flip-flops and one lockup    the 176 ``ring_clk`` flip-flops, the lockup      release_build2
         latch                            latch, then 496 ``core_clk`` flip-flops that end
                                          on an ``eig_data`` register
1 to 9   672 flip-flops each              ``core_clk`` flip-flops, from an input port      release_build2
                                          register to an ``eig_*`` register, chain 2 to
                                          the ``snap_ready`` register
10 to 15 671 flip-flops each              ``core_clk`` flip-flops, from an input port      release_build2
                                          register to an ``eig_*`` register
======== ================================ ================================================ ================

Chain 0 starts with the ``ring_clk`` flip-flops, and each of the other 15 chains starts on an input port
register. Every chain ends on an output port register, chain 2 on the ``snap_ready`` register and the
others on registers of ``eig_*``. Such registers are timed against a data port anyway, so the scan ports
add no register to those whose clock arrival the port budgets count from. Earlier layouts put the
``ring_clk`` flip-flops at the end of chain 15, or started and ended the chains wherever their path by
location led, so patterns made for them do not fit this order. In run ``release_build2`` the chains
hold 10,746 scan flip-flops, and ``scan_shift`` shifted 736 cycles through all 16 on the final layout
with the described length and polarity. Every scan input drives a buffer before its chain. The chain
order stands in ``build/flow/scan_chains.txt``, which ``make stitch`` writes.

Hand-off views
--------------

``make views`` builds the hand-off views from the final layout into ``build/flow/views/``. No view is
committed. On a checkout without a final layout in ``build/`` it runs the whole flow first. In run
``signoff_trim`` the flow took a little under four hours from synthesis to the final layout on 14
threads, a first global placement that was stopped included (Huambo-RBF runs, Layout with the trimmed
registers and the address lookahead). In run ``release_build2`` it took 1 hour and 32 minutes
to detailed routing on 14 threads, and the third run of its ECO stage, three rounds of which the first
took three router attempts, about an hour. The view recipe itself, with the models fitted at three
points, took about 22 minutes on 14 threads. It ends with two checks, of the LEF against the DEF and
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
