Huambo-RBF integration notes
============================

Huambo-RBF is a hard macro with one instance in the modem. It sits between the channel estimator, which
sends snapshot blocks, and the precoder, which receives two eigenvectors per update. The radio interface
feeds it loopback samples, and the configuration ring reaches its register file. This note lists what you
need to connect and operate it. The port behaviour is specified in the Huambo-RBF interface, and the
arithmetic in the Huambo-RBF specification.

Clocks and resets
-----------------

Connect ``core_clk`` to the 983.04 MHz modem clock (32 times 30.72 Msps) and ``ring_clk`` to the
122.88 MHz configuration clock. The two are treated as asynchronous, and both must run while either reset
is asserted. Each reset port is synchronized inside the macro. Hold each reset low for at least four
``ring_clk`` periods (32.6 ns), which the ring crossing needs, whichever of the two you reset.

After ``core_rst_n`` rises, the macro clears the status word of every context in 256 cycles, keeps
``snap_ready`` low meanwhile, and then starts from empty contexts. Every register returns to its reset
value, so write the configuration again after a core reset. A ring reset alone leaves the registers and
the core ports untouched.

In scan test mode (``scan_mode`` = 1) each reset port drives its domain's reset directly, so the tester
controls the resets. Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.

Snapshot source
---------------

Send four beats of one subband for each update, with the subband on ``snap_tag``. The macro takes one
beat every four cycles at most and holds the fourth beat of a block until the engine is free, so a block
never waits inside the macro and the latency stays fixed. A beat with a new tag before the fourth beat of
the open block drops that block, and ``DROPPED`` counts it. A core reset drops an open block without
counting it, so restart the source at a block boundary after a core reset.

The first eigenvector beat of an update leaves exactly L = 285 ``core_clk`` cycles after the fourth beat
is taken, whatever the traffic, and updates can start every 286 cycles when blocks are waiting. The
precoder can schedule on both figures. They come from the schedule of the Huambo-RBF algorithm at three
lanes, and the testbench measures them in every run.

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

The ring node forwards every byte after eight ``ring_clk`` cycles and decrements the hop count of every
frame. Address a frame to this node with the hop count equal to the number of nodes before it on the ring.
The frame leaves with its status byte set, and with the register value in its data bytes for a read.

Physical integration
--------------------

The macro's outline, pin placement and power pins are given in the specification's floorplan section. The
snapshot and loopback pins are on the west edge, the eigenvector pins on the east edge, and the clocks,
resets, ring and scan pins on the south edge. Signals use M2 to M7. Power and ground enter on the M9 mesh,
and M8 and M9 above the macro belong to it.

Hand-off views
--------------

The hand-off set is the GDS, the LEF abstract, Liberty timing models at SS, TT and FF, the final netlist,
the SPEF and the SDC of each mode. ``make views`` writes them into ``build/flow/views/``:

============================== ============================================================
File                           Content
============================== ============================================================
``huambo_rbf.gds``             layout, SRAM cells as empty instances of the kit's abstracts
``huambo_rbf.lef``             abstract with pins and obstructions (from the TT session)
``huambo_rbf_ss.lib``          timing model at SS, written in a session with SS alone loaded
``huambo_rbf_tt.lib``          timing model at TT
``huambo_rbf_ff.lib``          timing model at FF
``huambo_rbf.v``               final netlist without supply pins
``huambo_rbf.spef``            parasitics from the kit's extraction rules
``huambo_rbf_func.sdc``        functional constraints
``huambo_rbf_shift.sdc``       scan shift constraints
============================== ============================================================

The timing models are written without the SDC's driving cells, so that no arc carries the delay of a
driver outside the macro. Each corner comes from its own session, because with several corners loaded
the fast model took the slow clock-to-output delays.
