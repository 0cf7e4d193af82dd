# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the final layout of run `signoff_copies` (`runs/signoff_copies.rst`): the SRAM row along the
north edge, standard cells below, and the wires on M1 to M7 without the M8 and M9 supply mesh.
`doc/images/placed_units.png` shows the same run's placement with each unit's registers in a colour of
its own.

**Status: not signed off.** Every figure below comes from run `signoff_copies` unless its row names
another source. Its layout was built by the flow of commit 0b298d1 (the stages through detailed routing
from 1abfc3d, whose inputs are the same) and signed off from that commit. The verdict is
`SIGNOFF FAIL`. It reads 23 checks passed, `rtl`, `slack`, `clocks` and
`electrical` open with their rows in `signoff/pending`, and two failures outside that list: `structure`,
whose one undriven pin was found and listed while the run was going (its row reached the pending list
after the check had run), and `record`, because `runs/signoff.csv` held the figures of run
`signoff_clean`. The record was renewed from the same layout afterwards with
`signoff run signoff/huambo_rbf.toml --only slack,exceptions,sdc,constrained,routing,power,placement,size --record`
(13 figures written). DRC, LVS, the grid, IR drop, gate-level simulation, `equiv`, crossings, coverage,
mutants and the port budgets pass.
The commits after 0b298d1 change the RTL, the flow and the tests to remove this run's misses, and no
layout built with all of them has been signed off yet. Run `signoff_trim` (`runs/signoff_trim.rst`)
rebuilds the layout with them; when this README was written it had passed global routing, and its
figures below are marked with its name. In that run the next-address decode no longer shows among the
worst setup endpoints, and synthesis sets no register bit to a constant. Its new misses after global
routing are on the loopback input paths into the estimator's `sample` registers, where setup (-36.7 ps)
and hold (-35.0 ps) now conflict.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | -27.0 ps in `func` on 22 of 24,792 endpoints (TNS -0.233 ns), all at the working file's select copies | `signoff_copies` |
| hold at FF, 8 ps uncertainty | slack >= 0 | met in `func`; in `shift` -36.8 ps on one endpoint (`core_rst_n` to its synchronizer, -26.3 ps at FF) | `signoff_copies` |
| scan shift at 100 MHz | slack >= 0 | setup met; hold as above | `signoff_copies` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `signoff_copies` |
| port budgets, drivers, loads, exceptions | the specification's limits | `sdc`, `constrained`, `exceptions` pass; `scan_in[0]` has no port buffer | `signoff_copies` |
| slew and capacitance | Liberty limits | 34 pins over 320 ps at SS (22 at TT and FF), worst 721 ps | `signoff_copies` |
| clock pin slew | 60 ps at TT | 65.7 ps, 8 of 11,628 register clock pins over; 74.0 ps at a clock gate, 13 of 13,899 network pins over (own script) | `signoff_copies`, `scripts/clock_slew.tcl` |
| clock insertion delay and skew | reported | `core_clk` registers up to 461.4 ps, skew 188.1 ps at SS (133.6 ps at TT, 102.4 ps at FF); `ring_clk` skew 22.6 ps at SS; port-register skew passes | `scripts/clock_figures.tcl`, `signoff_copies` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the bench runs, on the RTL and on the final netlist (24 of 24) | bench, `gatesim` in `signoff_copies` |
| standard-cell idle power | <= 15% of full load | 13.68% (2.416 of 17.658 mW) | `scripts/power_ratio.tcl` on the final netlist of `signoff_copies` with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 31.77% (5.610 mW) | same run |
| total power, sustained workload | reported | 28.3 mW with the SRAMs at 1.5 mW each (estimate: the SRAM models give no power of their own); split in `doc/power.rst` | `signoff_copies`, TT |
| flops behind clock gates | >= 90% | 99.21% | `scripts/gated_flops.tcl` on the final layout of `signoff_copies` |
| SLVT share of cells | <= 35% | 0.53% | `scripts/vt_share.tcl` on the final layout of `signoff_copies` |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.673% (4.71 mV) on VSS, 0.547% (3.83 mV) on VDD (estimate, as above) | `signoff_copies` |
| DRC, LVS, routing, antennas | no violation | pass (DRC on 72 of 360 windows; ASAP7 has no antenna rules) | `signoff_copies` |
| starting utilization | 54% | 54% at the floorplan; 61.9% final | floorplan, `scripts/clock_figures.tcl` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE`, `goals` |
| size | about 50,000 placed cells | 108,320 placed cells (89,819 synthesized) at `LANES` = 3 | `signoff_copies` |
| mutants | 85% of all, 70% in control logic | 28 of 30 and 18 of 20, with four survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage); 26 of 30 and 18 of 20 in `signoff_copies` | CI on commit 3b0169d, `signoff_copies` |
| coverage | 90% of lines and branches | 99.69% lines, 99.78% branches | CI on commit 3b0169d |
| scan | 16 balanced chains | 16 chains of 726 or 727 flops, one lockup latch, every chain ends on `core_clk`, shift check passes on the final layout | `scripts/scan_shift.tcl`, `signoff_copies` |
| register match against the RTL | every register | 72 of 12,124 registers not proved, after synthesis tied 60 register bits to constants; those bits are trimmed from the RTL since, and synthesis ties none | `signoff_copies`; synthesis of `signoff_trim` |
| hand-off views | models within 5 ps of flat timing, LEF true to the DEF | largest difference 2.14 ps (SS), 1.81 ps (TT), 2.03 ps (FF); LEF check passes | `make views` on `signoff_copies` |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL | `signoff_copies` |

## Open items

* Setup in `func` misses by 27.0 ps at SS on 22 endpoints in `signoff_copies`, and 34 pins exceed the
  slew limit, all on the decode of the next read address into the working file's select copies. The
  sequencer now loads the operand addresses a step ahead from a second copy of the schedule ROM (commit
  79c141c, read independently in `doc/design_review.rst`), and in `signoff_trim` the decode no longer
  shows among the worst endpoints after global routing. That run's misses there are the loopback inputs
  into the estimator's `sample` registers: setup -36.7 ps and hold -35.0 ps on the same paths. The hold
  repair of the clock tree stage put up to eight buffers where about three would have done, and the
  registers sit on another clock root than the reference register of the port budgets.
* Hold misses by 36.8 ps at SS in `shift` on `core_rst_n` into its synchronizer's first stage in
  `signoff_copies`. The flow constraints now time that hold as shift does (commit a64ee73); no signed-off
  layout has it yet.
* Clock pin slew exceeds 60 ps at TT on 8 register clock pins (65.7 ps) and on 13 network pins
  (74.0 ps) in `signoff_copies`. The tree stage now halves gate groups over 45 um and upsizes slow
  drivers; in trials on `signoff_copies`'s placement the slow drivers fell from 34 to 1
  (`runs/cts_span.rst`). No routed layout has been measured with it yet.
* `core_clk` skew is 188.1 ps at SS in `signoff_copies`. The 45 um split brought the register spread from
  175.3 to 113.3 ps at SS in trials; a tree without clustering reached 57.0 ps but 0.45 mW more tree power,
  which the idle ratio (0.233 mW of margin) cannot carry. Gating each unit near the root is the proposed
  structure.
* The register match against the RTL fails on 72 registers in `signoff_copies`, because synthesis tied 60
  register bits to constants. Those bits are now trimmed from the RTL (commits f4f6929 and 250dd87), and
  synthesis reports none; the `rtl` check has not been run on a layout with them.
* The wire RC of the estimates before routing is calibrated against extraction (`runs/rc_correlation.rst`)
  and used by placement repair and the clock tree since commit a64ee73. Global placement keeps the
  platform values, under which its repair ends (`runs/signoff_trim.rst`).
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
synthesis and global placement. On a clean clone of commit 3b0169d with an empty HOME, `.ci/run` passed
in 1,084 s, at low priority beside a layout run on 14 threads. Global placement lets `scan_en`'s loads go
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
| `make eco` | extracted timing of the routed layout, and the ECO stage, in `build/flow/9_eco.odb` |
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
