# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the layout of run `signoff_first` (`runs/`): the SRAM row along the north edge, standard cells
below, and the wires on M1 to M7 without the M8 and M9 supply mesh.

**Status: not signed off.** The RTL, the reference model and the testbench are complete and pass,
and the flow now runs from synthesis to a routed, filled GDS with its hand-off views. The first whole
`signoff` run (`signoff_first`, on the first routed layout) ends in `SIGNOFF FAIL`: DRC, LVS, routing,
IR drop, power, gate-level simulation, the `equiv` check, coverage and mutants pass,
while timing, slew, clock slew and skew, and the register match against the RTL miss, and two
configuration entries that the run asked for were added afterwards. Every miss stands in
`signoff/pending` with its figure. `make signoff` has not yet run to a verdict from a clean checkout.

## RTL freeze and outline

The RTL is frozen at commit 8f0c710, the last commit that changed `rtl/`. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its commit message and in the run
record of the run that shows it. The outline is fixed with it: die 239.760 x 149.850 um, core
237.600 x 147.690 um (35,091.1 um2), held by the flow's `DIE_SIZE` setting and stated in the
specification's floorplan section.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -173.6 ps in `func` on 360 of 23,352 endpoints (flow extraction of the same layout: +96.2 ps) | `signoff_first` |
| hold at FF, 8 ps uncertainty | slack >= 0 | -11.1 ps in `func` (2 endpoints, from `scan_in[14]`); -70.1 ps in `shift` (reset ports) | `signoff_first` |
| scan shift at 100 MHz | slack >= 0 | setup -3.564 ns (2 endpoints) and hold -108.9 ps (7 endpoints) at SS, the worst from the reset ports | `signoff_first` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `signoff_first` |
| port budgets, drivers, loads, exceptions | the specification's limits | `sdc`, `constrained`, `exceptions` pass | `signoff_first` |
| slew and capacitance | Liberty limits | 559 pins over 320 ps at SS (worst 852.6 ps) | `signoff_first` |
| clock pin slew | 60 ps at TT | 76.1 ps, 67 of 10,928 pins over (own script: 77 of 13,171 network pins) | `signoff_first` |
| clock insertion delay and skew | reported | `core_clk` registers 313.5 to 492.1 ps, skew 178.7 ps at SS; `ring_clk` skew 22.6 ps; port-register skew 55.3 ps against 50.9 ps | `scripts/clock_figures.tcl`, `signoff_first` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the twelve runs, on the RTL and on the final netlist | bench, `gatesim` in `signoff_first` |
| standard-cell idle power | <= 15% of full load | 14.16% (2.382 of 16.825 mW) | `scripts/power_ratio.tcl` on the final netlist with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 31.96% (5.378 mW) | same run |
| total power, sustained workload | reported | 27.7 mW, 14.8 mW of it the SRAMs at 1.5 mW each | `signoff_first`, TT |
| flops behind clock gates | >= 90% | 99.22% (10,842 of 10,927) | `scripts/gated_flops.tcl` on the final layout |
| SLVT share of cells | <= 35% | 0.34% (357 of 106,154) | `scripts/vt_share.tcl` on the final layout |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.674% (4.7 mV) | `signoff_first` |
| DRC, LVS, routing, antennas | no violation | pass (DRC on 72 of 360 windows; ASAP7 has no antenna rules) | `signoff_first` |
| starting utilization | 54% | 54% at the floorplan; 60.9% after the tree, repair and routing | floorplan, `signoff_first` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE` |
| size | about 50,000 placed cells | 106,154 placed cells (90,156 synthesized) at `LANES` = 3 | `signoff_first` |
| mutants | 26 of 30, 19 of 20 in control logic | pass, with five survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage) | `signoff_first` |
| coverage | 90% of lines and branches | 99.67% lines, 99.77% branches | `signoff run --only coverage`, CI |
| scan | 16 balanced chains | 16 chains of 682 or 683 flops, one lockup latch, shift check passes on the final layout | `scripts/scan_shift.tcl`, `signoff_first` |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL | `signoff_first` |

## Open items

* Timing at sign-off misses (`signoff/pending`). In `func` at SS the working-file read registers reach
  the lane operand registers 173.6 ps late through chains of placement buffers, while the flow's own
  extraction of the same layout reads +96.2 ps. The difference between the two is not traced yet. In
  `shift` the reset ports miss against the shift clock, which the shift constraints have to change.
* 559 data pins exceed the 320 ps slew limit at SS, and 67 clock pins exceed 60 ps at TT. The routed
  layout gets no repair, because the ECO stage's in-place repair (hold buffers, incremental global and
  detailed route) broke nets in two tries (`runs/route.rst`) and is switched off (`ECO_REPAIR = 0`).
* The hold repair at global routing now keeps a 40 ps margin, since extraction read hold 27.5 ps worse
  than global routing. No layout has been routed with that margin yet; `signoff_first` is the layout
  routed with 10 ps, whose final stage ran in `build/first` from the commit that follows it.
* The register match against the RTL fails on 72 registers of the reciprocal square root, while
  gate-level simulation of the same netlist passes every bench run. Not traced yet.
* The scan chain that holds the `ring_clk` flops ends on one of them, which the crossing check needs
  listed; a stitch order with the `ring_clk` flops first would end every chain on `core_clk`.
* `make signoff` has not run from a clean checkout: the clean clone was stopped at global routing when
  the hold margin changed.
* The design is larger than the planned 50,000 cells. At `LANES` = 3, the smallest allowed, the working
  file with its six read ports and write merge, the three lanes and the pipelined reciprocal square root
  make up most of it. Neither padding nor a cut in function was applied.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The plan: formats, the update engine, memory map, unit interfaces, floorplan and clocking |
| `doc/interface.rst` | Ports, streams, ring frames, register map, resets, requests that meet |
| `doc/algorithm.rst` | The update algorithm in fixed point and its schedule, step by step |
| `doc/units.rst` | Input stage, loopback estimator, output stage, clock gating |
| `doc/integration.rst` | Integration notes for the modem, with the hand-off views |
| `doc/verification.rst` | Test plan of the testbench |
| `doc/verification_scripts.rst` | The project's own sign-off scripts |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `runs/` | Table of implementation runs and a record of each run that decided something |

## Tools

The project needs the tools installed on this machine: Yosys with its built-in SystemVerilog front end
(`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off. The
ASAP7 platform of OpenROAD-flow-scripts is read where it is installed (`FLOW_HOME`, by default
`/opt/orfs/flow`); no kit file is copied into the repository. `build/` holds every result.

## Test command

```
make ci
```

`make ci` runs the reference model's unit tests,
`signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis
through global placement, `signoff run --early` on the globally placed database, and the floorplan and
scan check (which is also shown failing on a planted fault). `.ci/run` installs what it needs and calls
it. On a clean clone with an empty HOME, `.ci/run` passed in 2,607 s (43 minutes, commit c0332d1), the timing-driven global placement taking most of it.

## Building

| Command | Result |
|---|---|
| `make synth` | netlist `build/flow/1_synth.v` and its cell report |
| `make floorplan` | outline, SRAM row, pins and taps in `build/flow/2_floorplan.odb` |
| `make pdn` | power grid in `build/flow/3_pdn.odb` |
| `make scan` | scan flops in `build/flow/4_scan.odb` |
| `make global_place` | global placement in `build/flow/5_1_global.odb` |
| `make place` | repaired and legal placement in `build/flow/5_place.odb` with its timing report |
| `make stitch` | scan chains by location in `build/flow/6_stitch.odb`, checked by the shift script |
| `make cts` | split clock gates, clock roots and trees, setup and hold repair in `build/flow/7_cts.odb` |
| `make global_route` | global routing with repair in `build/flow/8_1_grt.odb` |
| `make route` | detailed routing in `build/flow/8_route.odb` |
| `make eco` | extracted timing of the routed layout, and the ECO stage, in `build/flow/9_eco.odb` |
| `make final` | fill, final database, DEF, netlist, SPEF and GDS (`build/flow/10_final.*`) |
| `make views` | hand-off views in `build/flow/views/` |
| `make signoff` | everything above, then `signoff run signoff/huambo_rbf.toml` and the own checks |
| `make own-checks` | the own checks alone, on the final layout |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule`) and vectors
(`python3 -m model.vectors`) are regenerated from `model/`.
