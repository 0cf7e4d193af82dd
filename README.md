# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the layout of run `signoff_clean` (`runs/`): the SRAM row along the north edge, standard cells
below, and the wires on M1 to M7 without the M8 and M9 supply mesh.

**Status: not signed off.** The RTL, the reference model and the testbench are complete and pass.
`make signoff` has run from a clean checkout (commit fe74095, run `signoff_clean`) through synthesis,
scan, placement, clock tree, routing, the ECO, fill, GDS and the hand-off views to the sign-off verdict
in both modes, `SIGNOFF FAIL`. DRC, LVS, the grid, gate-level simulation, `equiv`, coverage,
mutants and crossings pass. Setup in `func`, hold in both modes, slew, clock slew and skew, and the
register match against the RTL miss, and each stands in `signoff/pending` with its figure. The one
check that failed outside that list is `record`, because `runs/signoff.csv` still held the figures of
the earlier layout; it was renewed from the same layout with `signoff run --only ... --record`.

## RTL freeze and outline

The RTL is frozen at commit 8f0c710, the last commit that changed `rtl/`. From here on an RTL change
needs a reason from a report, a review or a failing test, given in its commit message and in the run
record of the run that shows it. The outline is fixed with it: die 239.760 x 149.850 um, core
237.600 x 147.690 um (35,091.1 um2), held by the flow's `DIE_SIZE` setting and stated in the
specification's floorplan section.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -120.9 ps in `func` on 223 of 23,352 endpoints (TNS -6.931 ns) | `signoff_clean` |
| hold at FF, 8 ps uncertainty | slack >= 0 | -53.9 ps on 149 endpoints in both modes, mostly scan-shift paths (12 endpoints miss at SS) | `signoff_clean` |
| scan shift at 100 MHz | slack >= 0 | setup met; hold as above | `signoff_clean` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `signoff_clean` |
| port budgets, drivers, loads, exceptions | the specification's limits | `sdc`, `constrained`, `exceptions` pass | `signoff_clean` |
| slew and capacitance | Liberty limits | 186 pins over 320 ps at SS (73 at TT, 58 at FF), worst 840 ps | `signoff_clean` |
| clock pin slew | 60 ps at TT | 106.5 ps, 100 of 10,928 register clock pins over; 169.2 ps at a clock gate, 131 of 13,171 network pins over (own script) | `signoff_clean`, `scripts/clock_slew.tcl` |
| clock insertion delay and skew | reported | `core_clk` registers up to 491.2 ps, skew 174.3 ps at SS (140.3 ps at TT); `ring_clk` skew 20.1 ps; port-register skew 84.1 ps against 50.9 ps | `scripts/clock_figures.tcl`, `signoff_clean` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the twelve runs, on the RTL and on the final netlist | bench, `gatesim` in `signoff_clean` |
| standard-cell idle power | <= 15% of full load | 14.84% (2.543 of 17.132 mW) | `scripts/power_ratio.tcl` on the final netlist of `signoff_clean` with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 32.43% (5.556 mW) | same run |
| total power, sustained workload | reported | 28.0 mW, 14.8 mW of it the SRAMs at 1.5 mW each (estimate: the SRAM models give no power of their own) | `signoff_clean`, TT |
| flops behind clock gates | >= 90% | 99.22% (10,842 of 10,927) | `scripts/gated_flops.tcl` on the final layout of `signoff_clean` |
| SLVT share of cells | <= 35% | 0.62% (674 of 108,522) | `scripts/vt_share.tcl` on the final layout of `signoff_clean` |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.674% (4.72 mV) on VSS, 0.547% on VDD (estimate, as above) | `signoff_clean` |
| DRC, LVS, routing, antennas | no violation | pass (DRC on 72 of 360 windows; ASAP7 has no antenna rules) | `signoff_clean` |
| starting utilization | 54% | 54% at the floorplan; 61% after the tree, repair, routing and the ECO | floorplan, `signoff_clean` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE` |
| size | about 50,000 placed cells | 108,522 placed cells (90,156 synthesized) at `LANES` = 3 | `signoff_clean` |
| mutants | 26 of 30, 19 of 20 in control logic | pass, with five survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage) | `signoff_clean` |
| coverage | 90% of lines and branches | 99.67% lines, 99.77% branches | `signoff run --only coverage`, CI |
| scan | 16 balanced chains | 16 chains of 682 or 683 flops, one lockup latch, shift check passes on the final layout | `scripts/scan_shift.tcl`, `signoff_clean` |
| register match against the RTL | every register | 72 of 11,324 registers not proved, after synthesis replaced 60 register bits by constants | `signoff_clean` |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL | `signoff_clean` |

## Open items

* Setup in `func` misses by 120.9 ps at SS on 223 endpoints. The working-file read registers sit about
  100 um from the lane operand registers that they feed, and the repair after global routing and in
  the ECO cannot buffer the distance away. The flow estimate before the ECO read -126.3 ps.
* The ECO on the routed layout (`runs/eco.rst`, `runs/signoff_clean.rst`) made hold worse. Before it
  the extracted layout missed hold on one endpoint by 3.5 ps; after it, sign-off finds -53.9 ps on 149
  endpoints, mostly scan-shift paths into flops whose clock arrives about 90 ps after the launching
  flop's. The ECO upsizes 40 clock drivers and reroutes every net, the clock nets included, because the
  detailed router broke on kept wires. Which of the two moved the clock is not traced yet. Keeping the
  clock wires through the reroute and timing hold after it are the next changes.
* 186 data pins exceed the 320 ps slew limit at SS, most of them working-file read registers, and
  131 clock-network pins exceed 60 ps at TT after the ECO, the worst 169.2 ps at a clock gate's clock
  pin (`signoff/pending`). The slew there hardly changes between corners, so it comes from the wire.
* The register match against the RTL fails on 72 registers of the reciprocal square root. Synthesis
  (`opt -full`) proves 60 register bits constant and replaces them with their constants, while the
  check starts those RTL registers from any value, so the registers that they feed differ.
  Gate-level simulation of the same netlist passes every bench run. Keeping those flops in synthesis
  or removing them from the RTL needs a full rebuild.
* The scan chain that holds the `ring_clk` flops ends on one of them, which the crossing check needs
  listed; a stitch order with the `ring_clk` flops first would end every chain on `core_clk`.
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
it. On a clean clone with an empty HOME, `.ci/run` passed in 2,751 s (46 minutes, commit fe74095), the timing-driven global placement taking most of it.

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
