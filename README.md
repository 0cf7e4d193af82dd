# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the final layout of run `signoff_eco2` (`runs/signoff_eco2.rst`): the SRAM row along the north
edge, standard cells below, and the wires on M1 to M7 without the M8 and M9 supply mesh.
`doc/images/placed_units.png` shows the same layout's placement, made in run `signoff_trim`, with each
unit's registers in a colour of its own.

**Status: signed off on run `signoff_eco2`.** `signoff run signoff/huambo_rbf.toml` gave `SIGNOFF PASS`
with 29 checks passed on its final layout, and so did the run with the release bars (`--release`). Every
own check passes on the same layout, and `signoff/pending` was empty for that run. Every figure below comes from that
run unless its row names another source. The layout is the routed database of run `signoff_trim`
(synthesis from commit f4f6929, global placement from commit ec9960f, clock tree and routing from
commit 97ba030) repaired by the two-round ECO of commit f88b81e, and sign-off ran with the sign-off
inputs of commit b2b5fcf. It is not a rebuild from a clean checkout. Global placement has changed since
that layout was placed (commit 3b0169d lets `scan_en`'s loads go while it places), so `make signoff`
from a clean checkout of the landed commit places anew.

**The landed flow rebuilt from a clean checkout is not signed off.** Run `clean_rebuild`
(`runs/clean_rebuild.rst`, flow of commit baff051) ended `SIGNOFF FAIL` with 27 checks passed. One port
register, the last flop of scan chain 15, is 53.3 ps from the port registers' mean clock arrival against
50.9 ps (`clocks`), and the `record` check finds 1,778 endpoints under exceptions where
`runs/signoff.csv`, recorded from `signoff_eco2`, holds 1,789. Both stand in `signoff/pending`. Setup
(+11.7 ps), hold (+4.1 ps) and every other sign-off check pass on that layout, and so does every own
check (idle ratio 14.37%, quarter rate 32.31%).

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +9.8 ps in `func` (a clock gate enable behind the sequencer's running copy); +842 ps in `shift` | `signoff_eco2` |
| hold at FF, 8 ps uncertainty | slack >= 0 | +5.7 ps in `func` and `shift` (+11.3 ps at TT, +19.7 ps at SS); the reset ports +41.1 ps in `shift` | `signoff_eco2` |
| scan shift at 100 MHz | slack >= 0 | met | `signoff_eco2` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `signoff_eco2` |
| slew and capacitance | Liberty limits | no pin over, worst slew 287.4 ps at SS against 320 ps | `signoff_eco2` |
| clock pin slew | 60 ps at TT | 58.3 ps at register clock pins (`clocks`, 16 of 16 items); own script: every one of the clock network's pins within the limit at SS, TT and FF in both modes | `signoff_eco2`, `scripts/clock_slew.tcl` |
| `core_clk` port-register skew | 50.9 ps | 36.2 ps at SS, 29.0 ps at TT, 25.4 ps at FF; 53.3 ps at SS in the clean rebuild, at one scan chain end | `signoff_eco2`, `clean_rebuild` |
| clock insertion delay and skew | reported | `core_clk` registers 287.5 to 411.2 ps, skew 123.7 ps at SS (90.2 ps at TT, 73.2 ps at FF); `ring_clk` skew 18.1 ps at SS | `scripts/clock_figures.tcl` on `signoff_eco2` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the bench runs, on the RTL and on the final netlist (24 of 24) | bench, `gatesim` in `signoff_eco2` |
| standard-cell idle power | <= 15% of full load | 14.69% (2.620 of 17.838 mW) | `scripts/power_ratio.tcl` on the final netlist of `signoff_eco2` with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 32.53% (5.803 mW) | same run |
| flops behind clock gates | >= 90% | 99.21% | `scripts/gated_flops.tcl` on the final layout of `signoff_eco2` |
| SLVT share of cells | <= 35% | 0.53% | `scripts/vt_share.tcl` on the final layout of `signoff_eco2` |
| total power, sustained workload | reported | 28.55 mW with the SRAMs at 1.5 mW each (estimate: the SRAM models give no power of their own) | `signoff_eco2`, TT |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.673% (4.71 mV) on VSS, 0.547% on VDD, estimate as above | `signoff_eco2` |
| DRC, LVS, grid, routing | no violation | pass (ASAP7 has no antenna rules) | `signoff_eco2` |
| starting utilization | 54% | 54% at the floorplan; 61.7% final | floorplan, `scripts/clock_figures.tcl` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE`, `goals` |
| size | about 50,000 placed cells | 107,682 placed cells (89,332 synthesized) at `LANES` = 3 | `signoff_eco2` |
| mutants | 85% of all, 70% in control logic | 93.3% (28 of 30) and 90.0% (18 of 20), the same in CI on commit f88b81e, with four survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage) | `signoff_eco2`, CI |
| coverage | 90% of lines and branches | 99.69% lines, 99.78% branches | `signoff_eco2`, CI |
| scan | 16 balanced chains | 16 chains of 725 or 726 flops, one lockup latch, every chain ends on `core_clk`, shift check passes on the final layout | `scripts/scan_shift.tcl`, `signoff_eco2` |
| register match against the RTL | every register | pass (`rtl`, 7 of 7 items); synthesis ties no register bit to a constant | `signoff_eco2` |
| hand-off views | models within 5 ps of flat timing, LEF true to the DEF | largest difference 2.12 ps (SS), 1.96 ps (TT), 1.79 ps (FF); LEF check passes | `make views` on `signoff_eco2` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; the same with `--release` | `signoff_eco2` |

The power report (`doc/power.rst`), the integration notes (`doc/integration.rst`) and the release notes
(`doc/release_notes.rst`) are built from the same run. Earlier runs and their figures are in `runs/`.

## Open items

* The clean rebuild of the landed flow misses port-register skew at one scan chain end by 2.4 ps, and
  its exception count differs from the record (see Status). The stitch ends chains by location and no
  stage holds a chain's last flop near the port registers' clock arrival, so the fix belongs in the
  stitch or the ECO. The record is renewed once a clean rebuild signs off.
* The ECO's detailed routing can stop with DRT-1231 on an unchanged flop's pin whose net kept its wire,
  although the pin's preferred access point is the one that the full routing used. `flow/eco.sh` reruns
  the round with that net unrouted, which took three attempts in the first round of `clean_rebuild`. The
  cause inside the router was not found.
* After global routing's repair, the estimate read one two-pin net from 490 stale guides (158.5 fF,
  -178.8 ps), where extraction after detailed routing gave 5.9 fF (`runs/clean_rebuild.rst`). Repair
  at that stage can act on such a figure.
* The idle ratio stands at 14.69% against 15%, 0.056 mW under its limit (14.37% in `clean_rebuild`). The clock tree above the coarse
  gates takes 78% of idle power, so any change to the tree moves it (`doc/power.rst`, Idle power).
* `core_clk` skew is 123.7 ps at SS (188.1 ps in `signoff_copies`). A tree without clustering reached
  57.0 ps in trials, but its tree above the gates took about 0.45 mW more, beyond the idle margin.
  Gating each unit near the root is the proposed structure (`runs/cts_span.rst`).
* The clock tree stage's hold repair over-buffers port paths whose registers sit on another root than the
  port budgets' reference register (`runs/signoff_trim.rst`); the ECO repaired what it left.
* In run `signoff_eco2` the ECO's second round replaced the tie cells that its first round placed, and
  rerouted their 26 nets once more. The ECO now leaves a kind of tie alone when each of its cells drives
  one input. In `clean_rebuild` the first round split one shared `TIELOx1` and one shared `TIEHIx1`, and
  the second round found none to split.
* The design is larger than the planned 50,000 cells. At `LANES` = 3, the smallest allowed, the working
  file with its six read ports and write merge, the three lanes and the pipelined reciprocal square root
  make up most of it. Neither padding nor a cut in function was applied.

## RTL freeze and outline

The RTL was frozen at commit 8f0c710. Since then it changed twice, each time with a sign-off report as
the reason. After run `signoff_clean` (commits f4e90d3 and 1abfc3d) the working file's read selects were
copied per group of 16 entries, the held results decoded per entry, and the running flop copied for each
eighth of the issue word. After run `signoff_copies` the sequencer reads the operand addresses a step
ahead (commit 79c141c), and the register bits that synthesis found constant are no longer stored
(commits f4f6929 and 250dd87). The cycle behaviour is unchanged, and the latency and interval are the
same. The changes and their independent readings are recorded in `doc/design_review.rst`. The outline is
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
| `doc/release_notes.rst` | Release 1.0: commit, run, views, verdict and open items |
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
make ci THREADS=15
```

`make ci` runs the reference model's unit tests,
`signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis
through global placement, `signoff run --early` on the globally placed database, and the floorplan and
scan check (which is also shown failing on a planted fault). `.ci/run` installs what it needs and calls
it. It gives every stage the machine's 15 threads, and runs the bench, mutants and coverage beside
synthesis and global placement. On a clean clone of commit f88b81e with an empty HOME, `.ci/run` passed
in 798 s, beside a partial sign-off run of the final layout. Global placement lets `scan_en`'s loads go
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
| `make stitch` | scan chains by location in `build/flow/6_stitch.odb`, checked by the shift script |
| `make cts` | split clock gates, clock roots and trees, setup and hold repair in `build/flow/7_cts.odb` |
| `make global_route` | global routing with repair in `build/flow/8_1_grt.odb` |
| `make route` | detailed routing in `build/flow/8_route.odb` |
| `make eco` | extracted timing of the routed layout and the ECO in two rounds, `build/flow/9_eco.odb` and `build/flow/9_2_eco.odb`; a round whose router stops on a kept wire (DRT-1231) reruns with that pin's net unrouted (`flow/eco.sh`) |
| `make final` | fill, final database, DEF, netlist, SPEF and GDS (`build/flow/10_final.*`) |
| `make views` | hand-off views in `build/flow/views/` (GDS, LEF, late and early Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, a stand-alone SDC for each mode), checked against the DEF and the flat timing |
| `make views-bad-inputs` | the two view checks shown failing on planted faults |
| `make doc/images/placed_units.png` | placed picture with each unit's registers in its own colour |
| `make doc/images/routed.png` | routed picture |
| `make signoff` | everything above, then `signoff run signoff/huambo_rbf.toml` and the own checks |
| `make own-checks` | the own checks alone, on the final layout |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule`) and vectors
(`python3 -m model.vectors`) are regenerated from `model/`.
