# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Placed layout](doc/images/placed.png)

It comes from the full-flow run `place_final` in `runs/runs.csv` (SRAM row along the north edge, standard
cells below, no wires drawn).

**Status: not signed off.** The RTL, the reference model and the testbench are complete and pass, the
mutants and coverage checks pass, and the flow reaches detailed placement with setup met at the slow
corner. Scan stitching and a first clock tree have run once but the tree does not close yet, and routing,
GDS, the hand-off views and the full `signoff` run are still to come, so no figure below comes from a
routed layout.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 at sign-off | WNS +6.3 ps, TNS 0 after placement (ideal clocks, placement parasitics) | `runs/`, run `place_final` |
| hold at FF, 8 ps uncertainty | slack >= 0 at sign-off | +2.3 ps after the first clock tree and hold repair, on an earlier placement, with setup then at -204.7 ps | run `cts_stage6` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met after placement (worst ring path 4.6 ns of slack) | run `place_final` |
| port budgets, drivers, loads, exceptions | the specification's limits | `sdc`, `constrained`, `exceptions` pass | `signoff run --early`, CI |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the twelve runs | bench, CI |
| standard-cell idle power | <= 15% of full load | 2.82% (estimate) | `scripts/power_ratio.tcl` on the synthesized netlist of `place_final`, TT, no parasitics, ideal clocks |
| quarter rate, estimator idle | <= 40% of full load | 22.61% (estimate) | same run |
| flops behind clock gates | >= 90% | 99.22% (10,842 of 10,927) | `scripts/gated_flops.tcl` on the synthesized netlist of `place_final` |
| SLVT share of cells | <= 35% | 0.0% (synthesis maps to LVT and RVT) | run `place_final` |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | not run | |
| starting utilization | 54% | 54% (core 237.600 x 147.690 um) | floorplan of `place_final`, `make check-floorplan` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um | floorplan of `place_final` |
| size | about 50,000 placed cells | 96,211 placed cells (90,156 synthesized) at `LANES` = 3 | run `place_final` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| coverage | 90% of lines and branches | 99.67% lines, 99.77% branches | `signoff run --only coverage` |
| scan | 16 balanced chains | 16 chains of 682 or 683 flops, one lockup latch, shift check passes (on an earlier placement) | `scripts/scan_shift.tcl`, run `cts_stage6` |
| DRC, LVS, routing, full sign-off | SIGNOFF PASS | not run: no routed layout yet | |

## Open items

* Scan stitching (`make stitch`) and a first clock tree (`make cts`) exist but the tree does not close:
  about 480 ps of skew on `core_clk`, the SRAM clocks late instead of early, and 97 clock pins over the
  60 ps slew limit at TT (`runs/cts.rst`). Routing, fill, GDS, the ECO stage, the hand-off views and
  `make signoff` are not built yet. IR drop, DRC and LVS have not been measured.
* The design is larger than the planned 50,000 cells. At `LANES` = 3, the smallest allowed, the working
  file with its six read ports and write merge (the largest unit), the three lanes and the pipelined
  reciprocal square root with its 24-bit multipliers make up most of it. Neither padding nor a cut in
  function was applied.
* The power ratios are estimates from the synthesized netlist at TT without parasitics or clock tree.
* Shift-mode timing has been read (every scan flop is clocked) but not run with a clock tree.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | The plan: formats, the update engine, memory map, unit interfaces, floorplan and clocking |
| `doc/interface.rst` | Ports, streams, ring frames, register map, resets, requests that meet |
| `doc/algorithm.rst` | The update algorithm in fixed point and its schedule, step by step |
| `doc/units.rst` | Input stage, loopback estimator, output stage, clock gating |
| `doc/integration.rst` | Integration notes for the modem |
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
`signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants`, the flow from synthesis through
global placement, `signoff run --early` on the globally placed database, and the floorplan and scan check
(which is also shown failing on a planted fault). `.ci/run` installs what it needs and calls it. On a
clean clone, `.ci/run` took 22 minutes on a quiet machine and 43 minutes while other runs shared it
(run `place_final`).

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
| `make cts` | clock tree with setup and hold repair in `build/flow/7_cts.odb`, checked for clock slew (fails today) |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ir` | static IR drop estimate of the placed design at the default activity |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule`) and vectors
(`python3 -m model.vectors`) are regenerated from `model/`.
