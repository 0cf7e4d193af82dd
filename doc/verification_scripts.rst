Huambo-RBF sign-off scripts
===========================

Huambo-RBF is signed off by the ``signoff`` command and by seven scripts of its own. The scripts cover
what the command does not measure: the four-state reset behaviour of the control outputs, the share of
clock-gated flip-flops, the share of SLVT cells, the idle and quarter-load power ratios, the slew on
every pin of the clock network, utilization with clock insertion delay and skew, and the scan chains.
Three more scripts serve the hand-off: the power report by group and unit, and the checks of the LEF
abstract and the timing models that ``make views`` runs. Each script prints its figures as
``FIGURE name value`` lines and ends with one ``PASS`` or ``FAIL`` line. It exits with a non-zero status
on a failure, and it fails when an input is missing, a tool ends with an error or a report line cannot
be read.

Every script is a Tcl file that you run with ``tclsh`` from the root of the repository. The scripts that
need OpenROAD or OpenSTA start it themselves. Their work files go under ``build/scripts/``.

============== ================================================ ==================== =====================
Script         Checks                                           Limit                Input
============== ================================================ ==================== =====================
fourstate      control outputs known after reset, Icarus        none unknown         RTL or netlist
gated_flops    flip-flops clocked only through a clock gate     at least 90%         netlist or database
vt_share       SLVT cells among standard cells                  at most 35%          netlist or database
power_ratio    standard-cell power of idle and quarter runs     15% and 40% of full  netlist, SPEF
clock_slew     slew at every pin of the clock network           SDC or 60 ps at TT   database, SPEF, SDCs
clock_figures  utilization, clock insertion delay and skew      reported only        database, SPEF, SDC
scan_shift     shift through every chain, balance, coverage     16 chains, within 1  netlist, chain file
power_report   power by group and unit, both ratios             15% and 40% of full  netlist, SPEF
check_lef      LEF against the final DEF: outline, pins, supply exact                LEF, DEF
               straps, obstructions
check_liberty  timing models against flat timing per corner, at 5 ps                 views, SPEF
               the SDC's point and at a BUFx2 with 20 fF
============== ================================================ ==================== =====================

The power report is described in the Huambo-RBF power document, and the two view checks, with their
tolerance, in the run record of the hand-off views. The second operating point of the Liberty check is
described in the run record of the timing models at a second operating point. ``scripts/tests/run_bad_inputs.sh`` shows every
script failing on a bad input, the view checks through ``make views-bad-inputs``.

Four-state reset check
----------------------

``scripts/fourstate.tcl`` simulates ``huambo_rbf`` in Icarus Verilog with the bench
``tb/fourstate_tb.sv``. Every register starts unknown. Both clocks run at their specified periods, both
resets are held low for the minimum length of 4 ``ring_clk`` periods (32.552 ns) and then released, and
the design idles for 5,000 ``core_clk`` cycles. The data inputs are driven unknown while their valid
signals are low, and so are ``scan_in`` and every other input without meaning in functional mode.

The check samples ``snap_ready`` and ``eig_valid`` between every two ``core_clk`` edges and
``ring_out_valid`` between every two ``ring_clk`` edges, from edge 5 after the resets fall to the end of
the run. The interface specifies that the logic follows a reset from edge 4, one edge later when the first
synchronizer stage resolves late. A single unknown or floating sample fails the check.

On the RTL the script reads ``rtl/*.sv`` with the simulation models in ``models/``. On a netlist it reads
the kit's cell models where they lie, in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, together with the
SRAM models in ``models/``. The kit ships RVT models only, so every cell is simulated as its RVT twin.

.. code-block:: sh

   tclsh scripts/fourstate.tcl                                  # RTL
   tclsh scripts/fourstate.tcl --netlist build/flow/1_synth.v   # netlist

Options: ``--rtl FOLDER`` reads another copy of the RTL, ``--idle-cycles N`` sets the idle length and
``--idle-data 0`` drives the data inputs to 0 instead of unknown.

Limit of the check. Icarus Verilog resolves an unknown ``if`` condition to its ``else`` branch, so RTL
simulation can hide an unknown that a netlist shows. Run the check on the netlist as well. A register with
an initial value in its declaration does not start unknown.

Clock-gated flip-flops
----------------------

``scripts/gated_flops.tcl`` traces the clock pin of every flip-flop back through buffers and inverters to
its source. A flip-flop counts as gated when an ICG stands on that path. Because every net has one
driver, the path is unique. A flip-flop whose clock comes from a logic cell or an undriven net counts as
ungated, with the cell named. The script lists the ungated flip-flops by hierarchy prefix and by source
port, and fails below 90%.

.. code-block:: sh

   tclsh scripts/gated_flops.tcl --netlist build/flow/1_synth.v
   tclsh scripts/gated_flops.tcl --odb build/flow/10_final.odb

Flip-flops are recognized by their ASAP7 cell names (``DFF*``, ``SDF*``), clock gates by ``ICG*``, and
the clock path passes ``BUF*``, ``HB*``, ``INV*`` and ``CKINV*``. Latches, such as the scan lockup latches,
are not counted.

SLVT share
----------

``scripts/vt_share.tcl`` counts the standard cells of a netlist or database by threshold voltage, from the
suffix of the cell name (``_L``, ``_R``, ``_SL``, ``_SRAM``). Macros, tap cells, fillers and decaps are
left out. A cell of another name fails the check. The limit is 35% SLVT.

.. code-block:: sh

   tclsh scripts/vt_share.tcl --netlist build/flow/1_synth.v
   tclsh scripts/vt_share.tcl --odb build/flow/10_final.odb

Power ratios
------------

``scripts/power_ratio.tcl`` measures standard-cell power in three testbench runs: ``workload`` (full load,
back-to-back updates with loopback running), ``idle`` and ``quarter`` (a quarter of the full update rate
with the estimator idle). The idle power must be at most 15% and the quarter-rate power at most 40% of
the full-load power.

The script builds one gate-level simulation of the netlist with Verilator. Cell models come from the
typical Liberty through Yosys, and the clock gates, which Liberty describes by a state table, get a
latch model written by the script. A harness instantiates the testbench unchanged, and a wrapper of the
top's name stands between the testbench and the netlist. The wrapper passes each input through a wire
of its own, because Verilator 5.046 stops with an internal error (V3Localize) when it traces netlist
signals that are the testbench's own variables. Tracing covers the netlist only. At about 100,000 cells
the build takes about 20 minutes on three threads, and the runs take seconds.

Each run is simulated twice. The first pass must end with ``BENCH PASS`` and gives the steady window that the run
prints (``steady_start_ns`` to ``steady_end_ns``). The second pass records the activity of that window in
SAIF and ends the simulation at its end. OpenSTA then reads the typical corner, the functional SDC, the
SPEF when given and the activity of each run, and reports power. Standard-cell power is the total without
the macro and pad groups. At least 95% of the pins must take their activity from the run.

.. code-block:: sh

   tclsh scripts/power_ratio.tcl --netlist build/flow/1_synth.v
   tclsh scripts/power_ratio.tcl --odb build/flow/10_final.odb --spef build/flow/6_final.spef

With ``--odb`` the script writes the database's netlist first. The simulation and the power analysis
read a copy of the netlist taken at the start, so a new netlist from the flow cannot come between them.
Without a SPEF the result is an estimate without parasitics and with ideal clocks, and the script says so
in its last line. The clock tree and its wires then come on top, mostly in the ungated trunk, so expect
the idle ratio to rise on the final netlist.
With ``--activity FOLDER`` the script reads ``workload.saif``, ``idle.saif`` and ``quarter.saif`` from that
folder and simulates nothing.

Limits of the check. Verilator simulates two-state logic, so the activity holds no unknown values. The
recorder counts one extra toggle on a net that is high when the window opens, which is negligible over a
window of thousands of cycles. Glitches are not counted.

Clock-network slew
------------------

``scripts/clock_slew.tcl`` reads the slew at every pin of the clock network, at the SS, TT and FF corners
and in every mode. One OpenROAD session for each corner and mode reads the database, the corner's Liberty
as the flow reads it, the SPEF and the mode's SDC, with the clocks propagated. The network is traced from
each clock's sources through buffers, inverters, clock gates and any other logic to the clock pins of
flip-flops, latches and macros. Every input and output pin on the way is checked.

A pin is held to the smallest ``set_max_transition -clock_path`` limit that the mode's SDC sets on the
clocks that reach it, at every corner. Where the SDC sets none, the kit's clock slew limit of 60 ps
applies at the typical corner, and the other corners are reported without a limit.

.. code-block:: sh

   tclsh scripts/clock_slew.tcl --odb build/flow/10_final.odb --spef build/flow/6_final.spef \
       --mode func=constraints/huambo_rbf_func.sdc --mode shift=constraints/huambo_rbf_shift.sdc

Without ``--spef`` the wire parasitics are estimated from placement, which the report says. On a database
without a clock tree the result only shows how far the tree still has to go.

Scan shift
----------

``scripts/scan_shift.tcl`` checks the chains of a netlist with scan inserted against the chain
description that the stitching step writes. It first traces every chain in the netlist: each element's
scan input must be driven, through buffers and inverters only, by the previous element or by the chain's
scan input port, and the scan output port by the last element. Every scan flop must be in exactly one
chain, there must be 16 chains, and their lengths in flops must lie within one of each other.

Icarus Verilog then shifts a random pattern through all chains at once with ``scan_en`` and
``scan_mode`` at 1, both clocks driven from one 100 MHz edge and both resets held inactive. Each chain's
output must repeat its input after as many cycles as the chain has flops. The expected polarity counts the
``SDFH`` flops, which have only an inverted output, and any inverters on the way. Lockup latches add no
cycle. Where a chain fails, the report gives the length and polarity that the netlist does show.

The chain description lists each chain from its scan input to its scan output, one element a line, with
instance names as in the netlist without Verilog escapes:

.. code-block:: text

   chain 0 scan_in[0] scan_out[0]
   flop u_engine.u_lane_0.operand_a_reg[3]
   flop u_engine.u_lane_0.operand_a_reg[4]
   lockup scan_lockup_0
   flop u_ring_node.frame_reg[2]
   end

.. code-block:: sh

   tclsh scripts/scan_shift.tcl --odb build/flow/10_final.odb --chains build/flow/scan_chains.txt

The bench ties every other input to 0. ``--hold PORT=VALUE`` changes the resets' values and
``--clocks`` the shifted clocks.

Utilization, insertion delay and skew
-------------------------------------

``scripts/clock_figures.tcl`` reads the final database with its SPEF at SS, TT and FF, one OpenROAD
session a corner, with the functional SDC and propagated clocks. It reports the utilization (standard
cells and SRAMs over the core area, without fill) and, for each clock, the range and mean of the clock
arrival at every register clock pin, the skew as the difference between the latest and the earliest
arrival, and the arrival at the SRAM clock pins against the registers' mean. The specification sets no
limit on these figures, so the script fails only when a corner cannot be measured.

.. code-block:: sh

   tclsh scripts/clock_figures.tcl --odb build/flow/10_final.odb --spef build/flow/10_final.spef \
       --sdc constraints/huambo_rbf_func.sdc

Without ``--spef`` the wires are estimated from placement.

Running them together
---------------------

``make signoff`` runs ``scripts/own_checks.sh`` on the final layout after the ``signoff`` command. It runs
each script, prints its figures and verdict, and reads ``signoff/pending``. A script that fails is open
when that file has a row whose key is the script's name (``fourstate``, ``gated_flops``, ``slvt_share``,
``power_ratio``, ``clock_slew``, ``clock_figures``, ``scan_shift``). The run fails when a script fails
without such a row, or passes while its row is still there. ``make own-checks`` runs the scripts alone.

Bad inputs
----------

Each script was seen to fail on a bad input. ``scripts/tests/run_bad_inputs.sh`` runs each script once on a
good input, which must pass, and once on a bad one, which must fail for the stated reason. The inputs are
made by small generators in ``scripts/tests/``. The scan fixture is a netlist of 72 scan flops in 16
chains with two clock gates, a lockup latch between ``ring_clk`` and ``core_clk``, four ungated flops and a
mix of threshold voltages. It also serves the gated-flop, threshold-voltage, power and clock-slew cases.

================= ================================================================ =========================
Script            Bad input                                                        Result
================= ================================================================ =========================
fourstate         RTL copy in which the ``eig_valid`` register has no reset          2,028 unknown samples, FAIL
gated_flops       fixture with both clock gates replaced by buffers                0.00% gated, FAIL
vt_share          fixture with every cell moved to SLVT                            100.00% SLVT, FAIL
power_ratio       fixture activity with an idle run as busy as the workload        idle 100.00%, FAIL
clock_slew        fixture tree against a clock-path limit of 12 ps                 124 pins over at SS, FAIL
clock_figures     a SPEF that does not exist, and a database cut short             FAIL in each
scan_shift        chain 5 skipping a flop, a description one flop short,           FAIL in each
                  and unbalanced chains
================= ================================================================ =========================

.. code-block:: sh

   scripts/tests/run_bad_inputs.sh                 # every case, about one minute
   scripts/tests/run_bad_inputs.sh scan_shift      # one script

The runner prints each command before its verdict and keeps the logs in ``build/scripts/tests/``. It
ends with a line such as ``14 passed, 0 failed`` and exits non-zero when a case does not end as
expected. For example, the gated-flop case runs:

.. code-block:: sh

   tclsh scripts/tests/bypass_gates.tcl build/scripts/tests/fixture/fixture.v \
       build/scripts/tests/fixture/fixture_bypassed.v
   tclsh scripts/gated_flops.tcl --netlist build/scripts/tests/fixture/fixture_bypassed.v --top scan_fixture
