# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the final layout of run `release_build` (`runs/release_build.rst`): the SRAM row along the
north edge, standard cells below, and the wires on M1 to M7 without the M8 and M9 supply mesh.
`doc/images/placed_units.png` shows the same layout's placement with each unit's registers in a colour
of its own, and `doc/images/clock_tree.png` its clock tree, buffers, gates and the nets that feed them
coloured by their level below `core_clk`.

**Status: release 1.1 is the signed-off layout. Release 1.2 is not built yet.** The release 1.2 changes
are in this checkout: the trimmed working file with a clock gate of its own, a flow that repeats at a
fixed thread count, an ECO stage that judges the layout it writes, and hand-off models checked at a
second operating point. Their one clean build (run `release_build`, `runs/release_build.rst`) reached
detailed routing with no violation, and its ECO stage then failed its closing margins: the first round
took setup from -64.3 to -28.6 ps and lost hold from +6.6 to -3.2 ps, and the second round was rejected
before routing because three clock nets lost their wires. `make signoff` from this checkout therefore
stops in the ECO stage, and no release 1.2 layout, views or sign-off exist. Every figure in the table
below is that of release 1.1 unless its row names another source, and the release 1.2 targets table
gives the figures that `release_build` reached.

Release 1.1 (run `clean_chain_ends`, commit 57b632e) stays as it was signed off. A second clean rebuild
of it (run `release_check`, `runs/release_check.rst`) also gave `SIGNOFF PASS`, with hold at +0.8 ps,
because global routing did not repeat: `optimize_mirroring` flipped other cells in each run
(`runs/flow_repeat.rst`). The release notes (`doc/release_notes.rst`) say how to rebuild it.

## Release 1.2 targets

These are the targets of the release 1.2 job, measured by the project's scripts. `release_build`
figures come from its tree stage, global routing and the first ECO round's repaired layout
(`9_1_eco_failed.odb` with its SPEF), since the build made no final layout.

| Figure | Release 1.1 (`clean_chain_ends`) | Target | `release_build` | Met |
|---|---|---|---|---|
| idle standard-cell power, TT, SPEF, bench activity | 2.536 mW, 14.38% of 17.644 mW | at most 1.75 mW and 10% | 2.510 mW, 14.41% of 17.415 mW, `scripts/power_ratio.tcl` | no |
| full-load standard-cell power | 17.644 mW | at most 18.2 mW | 17.415 mW | yes, not final |
| quarter rate, estimator idle | 32.32% | at most 40%, lower than 1.1 | 32.29% | yes, not final |
| `core_clk` skew at SS (TT, FF) | 131.3 ps (98.2, 79.3) | at most 100 ps | 115.2 ps (87.6, 72.7), `scripts/clock_figures.tcl` | no |
| hold buffers | 10,399 | at most 5,200, counted from the tree on | 7,883 after the tree, 10,511 after global routing, 10,639 after the first ECO round | no |
| placed cells | 106,855 | fewer than 1.1 | 100,341 after the first ECO round (83,093 synthesized) | yes, not final |
| setup at SS, func | +13.2 ps | at least +10 ps | -28.6 ps after the first ECO round (flow timer) | no |
| hold at FF, func and shift | +3.8 ps (+0.8 ps in `release_check`) | at least +5 ps | -3.2 ps after the first ECO round (flow timer) | no |
| worst data slew at SS | 314.6 ps | at most 300 ps | 288.0 ps after the first ECO round (flow timer) | yes, not final |
| register clock-pin slew at TT | 59.7 ps | at most 57 ps | not measured | open |

Idle power did not fall. On the repaired layout the clock buffers take 2.114 mW of the idle
2.510 mW (1.971 mW in release 1.1), and the clock gates' own clock pins 0.145 mW (0.269 mW). The working
file's gate took its finer gates off the running tree, but the tree without sink clustering costs more
above the coarse gates, which still stand at the centres of their units. With every coarse gate on a
tree of its own, the tree stage of the `gate_roots` trial read 1.571 mW idle, 9.01% of 17.440 mW, on its
placement estimate, which meets the target; that tree missed hold by 147.8 ps in the release build,
because the SRAM gates' root went untuned, and it is the structure to finish. The skew stays over its
target in every tree built for this release. Each clock tree keeps about 80 ps
of spread of its own, and the gate-to-register delays below it vary by 21 to 65 ps with the gates'
loads (`runs/gate_roots.rst`). The hold buffers rose with the insertion delay of the unit-gate trees and
did not fall with the release's tree. On a trial tree, 2,818 of the 4,269 endpoints with less than
10 ps of hold before repair were scan inputs. Trees of
their own behind the coarse gates, built to stop the distribution to an idle unit, were tried and
dropped for their hold and SRAM clock misses (`runs/gate_roots.rst`, `runs/release_build.rst`).

## Targets and measured results (release 1.1)

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +13.2 ps in `func` (a lane's accumulator); +844 ps in `shift` | `clean_chain_ends` |
| hold at FF, 8 ps uncertainty | slack >= 0 | +3.8 ps in `func` and `shift` (+12.0 ps at TT, +19.3 ps at SS) | `clean_chain_ends` |
| scan shift at 100 MHz | slack >= 0 | met | `clean_chain_ends` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `clean_chain_ends` |
| slew and capacitance | Liberty limits | no pin over, worst slew 314.6 ps at SS against 320 ps | `clean_chain_ends` |
| clock pin slew | 60 ps at TT | 59.7 ps at register clock pins (`clocks`, 16 of 16 items); own script: every one of the clock network's pins within the limit at SS, TT and FF in both modes | `clean_chain_ends`, `scripts/clock_slew.tcl` |
| `core_clk` port-register skew | 50.9 ps | 31.3 ps at SS, 24.0 ps at TT, 19.7 ps at FF over 597 port registers (53.3 ps at SS in `clean_rebuild`, at a scan chain end) | `clean_chain_ends` |
| clock insertion delay and skew | reported | `core_clk` registers 285.8 to 417.2 ps, skew 131.3 ps at SS (98.2 ps at TT, 79.3 ps at FF); `ring_clk` skew 16.3 ps at SS | `scripts/clock_figures.tcl` on `clean_chain_ends` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the bench runs, on the RTL and on the final netlist (24 of 24) | bench, `gatesim` in `clean_chain_ends` |
| standard-cell idle power | <= 15% of full load | 14.38% (2.536 of 17.644 mW) | `scripts/power_ratio.tcl` on the final netlist of `clean_chain_ends` with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 32.32% (5.703 mW) | same run |
| flops behind clock gates | >= 90% | 99.21% | `scripts/gated_flops.tcl` on the final layout of `clean_chain_ends` |
| SLVT share of cells | <= 35% | 0.18% | `scripts/vt_share.tcl` on the final layout of `clean_chain_ends` |
| total power, sustained workload | reported | 28.38 mW with the SRAMs at 1.5 mW each (estimate: the SRAM models give no power of their own) | `clean_chain_ends`, TT |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.673% (4.71 mV) on VSS, 0.547% (3.83 mV) on VDD, estimate as above | `clean_chain_ends` |
| DRC, LVS, grid, routing | no violation | pass (ASAP7 has no antenna rules) | `clean_chain_ends` |
| starting utilization | 54% | 54% at the floorplan; 61.6% final | floorplan, `scripts/clock_figures.tcl` on `clean_chain_ends` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE`, `goals` |
| size | about 50,000 placed cells | 106,855 placed cells (89,332 synthesized) at `LANES` = 3 | `clean_chain_ends` |
| mutants | 85% of all, 70% in control logic | 93.3% (28 of 30) and 90.0% (18 of 20), with four survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage) | `clean_chain_ends`, CI |
| coverage | 90% of lines and branches | 99.69% lines, 99.78% branches | `clean_chain_ends`, CI |
| scan | 16 balanced chains | 16 chains of 725 or 726 flops, one lockup latch; each chain ends on an output port register and every `core_clk` chain starts on an input port register; shift check passes on the final layout (790 cycles) | `scripts/scan_shift.tcl`, `clean_chain_ends` |
| register match against the RTL | every register | pass (`rtl`, 7 of 7 items); synthesis ties no register bit to a constant | `clean_chain_ends` |
| hand-off views | models within 5 ps of flat timing at the SDC's point and with a BUFx2 and 20 fF, LEF true to the DEF | with a BUFx2 and 20 fF 3.49 ps (SS), 2.84 ps (TT), 2.77 ps (FF), models fitted at three points; the models of `clean_chain_ends` missed that point by 11.42 ps; LEF check passes | `views_second_point` on the layout of `clean_chain_ends` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, in the make that wrote the record; SIGNOFF PASS, 29 passed, in a second run on the same build that compared it | `clean_chain_ends` |

The power report (`doc/power.rst`), the integration notes (`doc/integration.rst`) and the release notes
(`doc/release_notes.rst`) are built from the same run. Earlier runs and their figures are in `runs/`.

## Open items

* Release 1.2 has no layout. The ECO stage of `release_build` failed its closing margins after two
  rounds (setup -28.6 ps, hold -3.2 ps by its own extraction). The second round was rejected before
  routing because the incremental global route left three clock nets, the outputs of three clones of
  one gate, without wires. That cause was not found (`runs/release_build.rst`).
* Global routing tunes the clock roots' delay chains again (`flow/chain_retune.tcl`), but it skips the
  root named `early`, which held 8,680 of the 10,570 `core_clk` registers in `release_build`, so it
  compared only the mid and late roots and changed nothing there.
* `core_clk` skew is 115.2 ps at SS on the repaired layout of `release_build` (131.3 ps in release 1.1),
  over the 100 ps aim. Hold buffers stand at 10,639 against an aim of 5,200.
* Release 1.1's margins are thin: hold +3.8 ps at FF (+0.8 ps in the clean rebuild `release_check`,
  `runs/release_check.rst`), the worst data slew 5.4 ps under its limit, and idle power 0.11 mW under
  15%.
* The ECO's detailed routing can stop with DRT-1231 on an unchanged flop's pin whose net kept its wire.
  `flow/eco.sh` reruns the round with that net unrouted, which took three attempts in the first round
  of `release_build` (on two working-file flops' `SE` pins). The cause inside the router was not found.
* After global routing's repair, the estimate read one two-pin net from 490 stale guides (158.5 fF,
  -178.8 ps) in `clean_rebuild`, where extraction after detailed routing gave 5.9 fF
  (`runs/clean_rebuild.rst`). Repair at that stage can act on such a figure.
* In run `eco_rounds` the ECO's worst hold path, from the free `scan_mode` input, stayed at +2.0 ps
  through two rounds while the repair estimated +9.0 ps, and the pin with the worst slew
  (`place10149/A`, 314.6 ps) was not repaired. Neither was traced (`runs/eco_rounds.rst`).
* The starting utilization is 51.07% in the fixed outline, under the 54% that the outline was sized at
  before the working file trim. The floorplan check now holds it to at most 54%.
* `make fourstate` cannot build the RTL in Icarus Verilog 13 (packed array parameters in
  `huambo_rsqrt` and the schedule package), before and after the trim. The four-state check of the
  synthesized and final netlists is not affected (Huambo-RBF design review, T2).
* The clock tree stage's hold repair over-buffers port paths whose registers sit on another root than the
  port budgets' reference register (`runs/signoff_trim.rst`).
* The design is larger than the planned 50,000 cells. At `LANES` = 3, the smallest allowed, the working
  file with its six read ports and write merge, the three lanes and the pipelined reciprocal square root
  make up most of it. Neither padding nor a cut in function was applied.

## RTL freeze and outline

The RTL was frozen at commit 8f0c710. Since then it changed three times, each time with a sign-off report
as the reason. After run `signoff_clean` (commits f4e90d3 and 1abfc3d) the working file's read selects were
copied per group of 16 entries, the held results decoded per entry, and the running flop copied for each
eighth of the issue word. After run `signoff_copies` the sequencer reads the operand addresses a step
ahead (commit 79c141c), and the register bits that synthesis found constant are no longer stored
(commits f4f6929 and 250dd87). The mutants check then left a decoded write flop of the working file
(`pending_entry[156]`) as a survivor, and each lane now keeps those flops only for the entries that the
schedule has it write back, with no stored part of an entry that no source sets. The cycle behaviour is
unchanged, and the latency and interval are the same. For release 1.2 the working file also got a clock
gate of its own, whose enable covers every cycle in which one of its registers loads (proved by `make
formal`), and the trim was proved equal to the untrimmed file under the schedule (`make formal-trim`).
These changes and their independent readings are recorded in `doc/design_review.rst`. The outline is
fixed: die 239.760 x 149.850 um, core 237.600 x 147.690 um (35,091.1 um2), held by the flow's
`DIE_SIZE` setting and stated in the specification's floorplan section.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The plan: formats, the update engine, memory map, unit interfaces, floorplan and clocking |
| `doc/interface.rst` | Ports, streams, ring frames, register map, resets, requests that meet |
| `doc/algorithm.rst` | The update algorithm in fixed point and its schedule, step by step |
| `doc/units.rst` | Input stage, loopback estimator, output stage, clock gating |
| `doc/integration.rst` | Integration notes for the modem, with the hand-off views |
| `doc/power.rst` | Power by workload, group and unit, and the idle and quarter-rate ratios |
| `doc/release_notes.rst` | Release 1.2: run, views, verdict, open items, and how to rebuild releases 1.1 and 1.2 |
| `doc/verification.rst` | Test plan of the testbench |
| `doc/verification_scripts.rst` | The project's own sign-off scripts |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `runs/` | Table of implementation runs and a record of each run that decided something |

## Tools

The project needs the tools installed on this machine: Yosys with its built-in SystemVerilog front end
(`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3 with NumPy
and pytest, and the sign-off command
`signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The
ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`FLOW_HOME`, by default
`/opt/orfs/flow`); no kit file is copied into the repository. `build/` holds every result.

## Test command

```
make ci THREADS=15
```

`make ci` runs the reference model's unit tests, the working file's clock gate proof and its planted
fault (`make formal formal-fault`, under a minute),
`signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis
through global placement, `signoff run --early` on the globally placed database, and the floorplan and
scan check (which is also shown failing on a planted fault). `.ci/run` installs what it needs and calls
it. It gives every stage the machine's 15 threads, and runs the bench, mutants and coverage beside
synthesis and global placement. On a clean clone of commit 849dd07 with an empty HOME and the system's
Python first on the path, `.ci/run` installed the system's pytest package and passed in 731 s, beside
an ECO round of the release build. Global placement lets `scan_en`'s loads go
while it places, which took its first timing-driven repair from about 30 minutes to seconds on the current
netlist (`runs/signoff_trim.rst`).

## Building

| Command | Result |
|---|---|
| `make synth` | netlist `build/flow/1_synth.v` and its cell report |
| `make floorplan` | outline, SRAM row, pins and taps in `build/flow/2_floorplan.odb` |
| `make pdn` | power grid in `build/flow/3_pdn.odb` |
| `make scan` | scan flops in `build/flow/4_scan.odb` |
| `make global_place` | global placement in `build/flow/5_1_global.odb` |
| `make place` | repaired and legal placement in `build/flow/5_place.odb` with its timing report |
| `make stitch` | scan chains by location, each between functional port registers, in `build/flow/6_stitch.odb`, checked by the shift script |
| `make cts` | split clock gates, clock roots and trees, setup and hold repair in `build/flow/7_cts.odb` |
| `make global_route` | global routing with repair in `build/flow/8_1_grt.odb` |
| `make route` | detailed routing in `build/flow/8_route.odb` |
| `make eco` | ECO rounds on the extracted routed layout (`build/flow/9_N_eco.odb`) until a session of its own finds a round's written layout within the closing margins, which goes on as `build/flow/9_eco.odb`; the stage fails after four rounds (`flow/eco_rounds.sh`). A first round that copies clock drivers routes only those, and each repair is checked again on the extraction of the nets it left alone; a round whose router stops on a kept wire (DRT-1231) reruns with that pin's net unrouted (`flow/eco.sh`) |
| `make final` | fill, final database, DEF, netlist, SPEF and GDS (`build/flow/10_final.*`) |
| `make views` | hand-off views in `build/flow/views/` (GDS, LEF, late and early Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, a stand-alone SDC for each mode), checked against the DEF and the flat timing |
| `make views-bad-inputs` | the two view checks shown failing on planted faults |
| `make doc/images/placed_units.png` | placed picture with each unit's registers in its own colour |
| `make doc/images/routed.png` | routed picture |
| `make doc/images/clock_tree.png` | clock tree picture, buffers, gates and their nets by level |
| `make formal`, `make formal-fault` | proof that the working file's clock gate stops only registers that would hold, and its planted fault |
| `make formal-trim` | proof that the trimmed working file equals the untrimmed one under the schedule (about 50 minutes, outside CI) |
| `make signoff` | everything above, then `signoff run signoff/huambo_rbf.toml` with the own checks beside it; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the own checks alone, on the final layout |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. The thread counts (`THREADS` and `ROUTE_THREADS`, 14 by default, as
release 1.1 was built) are part of every OpenROAD stage's fingerprint, since detailed routing gives
another layout at another count. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule`) and vectors
(`python3 -m model.vectors`) are regenerated from `model/`.
