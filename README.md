# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Routed layout](doc/images/routed.png)

It shows the final layout of run `release_build2` (`runs/release_build2.rst`): the SRAM row along the
north edge, standard cells below, and the wires on M1 to M7 without the M8 and M9 supply mesh.
`doc/images/placed_units.png` shows the same layout's placement with each unit's registers in a colour
of its own, and `doc/images/clock_tree.png` its clock tree, buffers, gates and the nets that feed them
coloured by their level below `core_clk`.

**Status: release 1.3 is signed off on run `release13_build`, not yet in one make.** Release 1.3 adds a
per-subband context clear (`CTX_CLEAR` at 0x44) to release 1.2 as an ECO on release 1.2's routed layout
(`runs/ctx_clear_eco.rst`). In one build folder, `make` rebuilt release 1.2 byte for byte and `make
signoff-1.2` gave `SIGNOFF PASS huambo_rbf: 29 passed`. The ECO, its rounds, final stage and views
followed, and `signoff run signoff/huambo_rbf-ctx_clear.toml --record` gave `SIGNOFF PASS
huambo_rbf-ctx_clear: 29 passed`, `frozen` and `equiv` included, with every own check passing;
`--release` on the same build gave `SIGNOFF PASS huambo_rbf-ctx_clear: 30 passed; not applicable:
antenna, rebuilt, levels, faults`. `signoff/pending` is empty. The insert script changed once during the
run, so one `make signoff` from an empty build folder of the landed commit is still to be run.

![Release 1.3 layout with the added cells marked](doc/images/eco_routed.png)

The picture shows the ECO's 81 added cells (crosses) and the nets that they drive over the placement of
run `release13_build`.

**Release 1.2 is signed off again on the mended sequencer and engine.** From commit e633a65 the
sequencer's unstored word bits and the engine's reciprocal square root selects come from the schedule
package of the configured `LANES`, so the engine runs the schedules of 4 and 5 lanes too. At `LANES` = 3
synthesis gives release 1.2's netlist byte for byte, and so does release 1.3's patched synthesis. Run
`lanes_resign` (`runs/lanes_resign.rst`) ran `make signoff-1.2` once from a clean clone of commit
e633a65 with an empty build folder and an empty HOME, in 191 min: every database and view equals
release 1.2's, and the sign-off compared the record and gave `SIGNOFF PASS huambo_rbf: 28 passed`
(`lock` not applicable in that clone, and passed on its own in the project's checkout), with every own
check passing. `make signoff` (release 1.3) then ran on the same build in 95 min and gave `SIGNOFF PASS
huambo_rbf-ctx_clear: 29 passed` with the record of `release13_build` compared (`lock` passed on its
own), one ECO round and every own check passing. `signoff run --release` was not run again on the
mended RTL.

**Release 1.2 is signed off.** Run `release_rebuild2` (`runs/release_rebuild.rst`) ran
`make signoff` once, with the Makefile's defaults, on a clean checkout of commit 8a7e8b3 with an empty
build folder and an empty HOME, in 211 min. The sign-off command compared the record and gave
`SIGNOFF PASS huambo_rbf: 29 passed`, every own check passed, `signoff run --release` on the same build
gave `SIGNOFF PASS huambo_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and `signoff/pending` is empty. Later commits change records and documents only.

That make gave the figures of the earlier run `release_build2` (`runs/release_build2.rst`) at every
stage, in sign-off and in the own checks. The run before it, `release_rebuild`, made the same make on
the same commit and rebuilt `release_build2`'s databases and hand-off views byte for byte, but its
build was lost before `signoff run --release` had finished. The figures below name `release_build2`,
where they were first measured, and are those of both later runs as well. Release 1.1 (run
`clean_chain_ends`) stays rebuildable from commit 349578a, as the release notes
(`doc/release_notes.rst`) say.

## Release 1.3 targets

Measured on the ECO's final layout of run `release13_build`, beside release 1.2's figures of
`release_rebuild2`.

| Figure | Release 1.2 | Target | Release 1.3 (`release13_build`) | Met |
|---|---|---|---|---|
| sign-off under the ECO's configuration | SIGNOFF PASS (main configuration) | SIGNOFF PASS, `frozen` and `equiv` included, and `--release` on the same build | SIGNOFF PASS, 29 passed (record written); `--release` SIGNOFF PASS, 30 passed | yes, but not from one clean make |
| cells moved or removed from release 1.2 | | 0 | 0 moved, 0 removed, 0 resized (`frozen`) | yes |
| cells added | | at most 1,000 (command); at most 400 logic and scan cells (own count) | 81 by `cells_added`; own count 63 logic, 3 scan flip-flops, 10 hold buffers, 5 slew buffers, 0 ties, 453,458 fill (`make eco-count`) | yes |
| setup at SS / hold at FF, func and shift | +15.8 / +7.4 ps | at least +10 / +5 ps | +15.6 / +7.6 ps in `func`; +827.4 / +7.6 ps in `shift` | yes |
| worst data slew SS, register clock-pin slew TT | 288.0, 54.3 ps | at most 300, 57 ps; own clock-slew script clean | 285.6, 54.3 ps; own script passes at SS, TT, FF in both modes (worst 56.5 ps at TT) | yes |
| idle standard-cell power, quarter rate | 2.513 mW, 14.42%; 32.30% | at most 2.55 mW and 15%; at most 40% | 2.520 mW, 14.45% of 17.434 mW; 32.32% | yes |
| flops behind clock gates | 99.34% | at least 99% | 99.31% (10,675 of 10,749) | yes |
| scan | 16 chains of 671 or 672 | 16 chains differing by at most one, new flops in them, shift check | 16 chains of 671 or 672, the three new flops in chains 11, 12 and 14; `scan_shift` passes | yes |
| latency, interval, bench | 285, 286, every run bit-exact | unchanged; every release 1.2 run passes on the patched RTL and the ECO netlist | 285, 286; `bench` and `gatesim` pass 16 and 24 items | yes |
| mutants, coverage on the patched design | 93.3% / 95.0%, 99.69% / 99.78% | at least 85% / 70%, 90% | 90.0% / 95.0%, 99.69% / 99.78% | yes |

## Release 1.2 targets

These are the targets of the release 1.2 job, measured by the project's scripts and the sign-off
command on the final layout of the one-go make `release_rebuild2`, beside release 1.1's figures. Each
figure equals that of `release_build2`, and the hold buffer counts stand in the stage logs of both
runs.

| Figure | Release 1.1 (`clean_chain_ends`) | Target | `release_rebuild2` (= `release_build2`) | Met |
|---|---|---|---|---|
| idle standard-cell power, TT, SPEF, bench activity | 2.536 mW, 14.38% of 17.644 mW | at most 1.75 mW and 10% of full load | 2.513 mW, 14.42% of 17.424 mW (`scripts/power_ratio.tcl`) | no |
| full-load standard-cell power | 17.644 mW | at most 18.2 mW | 17.424 mW | yes |
| quarter rate, estimator idle | 32.32% | at most 40%, lower than 1.1 | 32.30% (5.628 mW) | yes |
| `core_clk` skew over its registers at SS (TT, FF) | 131.3 ps (98.2, 79.3) | at most 100 ps | 103.4 ps (74.8, 64.1) (`scripts/clock_figures.tcl`) | no |
| hold buffers, after each stage | 10,399 | at most 5,200 | 7,883 after the tree, 10,511 after global routing, 10,688 after the ECO and in the final layout | no |
| placed cells | 106,855 | fewer than 1.1 | 100,392 (83,093 synthesized) | yes |
| setup at SS, func | +13.2 ps | at least +10 ps | +15.8 ps | yes |
| hold at FF, func and shift | +3.8 ps (+0.8 ps in `release_check`) | at least +5 ps | +7.4 ps in `func`, +7.4 ps in `shift` | yes |
| worst data slew at SS | 314.6 ps (limit 320) | at most 300 ps | 288.0 ps | yes |
| register clock-pin slew at TT | 59.7 ps (limit 60) | at most 57 ps, own clock-slew script clean at SS, TT and FF in both modes | 54.3 ps (`clocks`); own script worst 56.5 ps at TT over every pin of the tree, and the script passes at SS, TT and FF in both modes | yes |

Three targets are missed, each after three different attempts, and stay open with these figures.

* Idle power is 2.513 mW, 14.42% of full load, of which the 231 clock buffers and inverters above the coarse gates take 2.117 mW. That tree runs whether or not a
  unit works. Three attempts gave the coarse gates trees of their own near the clock root, so
  that the distribution to an idle unit stops: with a floor of 450 ps on the enable slack (commit
  3a8fbdd) and with every coarse gate on a tree of its own (commit e02ee17), both in run `release_build`,
  and the tree stage of trial `gate_roots`. The last read 1.571 mW idle, 9.01% of 17.440 mW, on its
  placement estimate, which meets the target. The first two left hold at -150.4 and -147.8 ps after
  the tree stage's repair, with up to 527 ps of insertion delay and the SRAMs clocked 340 ps ahead of
  their read registers, and the third read -28.1 ps of hold at global routing before its repair
  (`runs/gate_roots.rst`, `runs/release_build.rst`). What limits it
  is the enable: a gate near the root sees its clock 250 to 300 ps before the registers, and the
  present enables cannot settle in time (Huambo-RBF design review, G1). A root-level gate needs an
  enable register of its own beside it, set a cycle earlier, which the schedule does not provide.
* `core_clk` skew is 103.4 ps at SS (131.3 ps in release 1.1). The trees tried for this release
  (`runs/cts_skew.rst`, `runs/cts_span.rst`, `runs/gate_roots.rst`) each keep about 80 ps of spread of
  their own, the gate-to-register delays below them vary by 21 to 65 ps with the gates' loads, and the
  long-wire buffers that repair adds after a root's tree is balanced leave its branches unequal. The
  sign-off command's own skew figure for the same layout is 95.2 ps.
* Hold buffers number 10,688 (7,883 after the tree stage). They follow the skew, and on a
  trial tree 2,818 of the 4,269 endpoints with less than 10 ps of hold before repair were scan inputs,
  whose chains join neighbouring registers on different branches.

## Targets and measured results (release 1.2)

| Target | Limit | Measured | Source |
|---|---|---|---|
| `core_clk` 983.04 MHz, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +15.8 ps in `func`; +827.6 ps in `shift` | `release_build2` |
| hold at FF, 8 ps uncertainty | slack >= 0 | +7.4 ps in `func` and +7.4 ps in `shift` (+16.8 ps at TT, +26.2 ps at SS) | `release_build2` |
| scan shift at 100 MHz | slack >= 0 | met | `release_build2` |
| `ring_clk` 122.88 MHz, asynchronous | slack >= 0 | met | `release_build2` |
| slew and capacitance | Liberty limits | no pin over, worst slew 288.0 ps at SS against 320 ps | `release_build2` |
| clock pin slew | 60 ps at TT | 54.3 ps at register clock pins (`clocks`); own script every one of the clock network's 13,262 pins within the limit at TT (worst 56.5 ps, an SRAM gate's output), and measured at SS and FF in both modes | `release_build2`, `scripts/clock_slew.tcl` |
| `core_clk` port-register skew | 50.9 ps | 32.0 ps at SS, 24.2 ps at TT, 19.6 ps at FF over 597 port registers | `release_build2` |
| clock insertion delay and skew | reported | `core_clk` latest register 388.9 ps, skew 103.4 ps at SS (74.8 ps at TT, 64.1 ps at FF); `ring_clk` skew 38.6 ps at SS | `scripts/clock_figures.tcl` on `release_build2` |
| latency, fourth beat to first eigenvector beat | fixed, <= 400 cycles | 285 in every run | bench, CI |
| update interval | <= 393 cycles (2.5 M updates/s) | 286 (3.44 M updates/s) | bench `workload`, CI |
| bit-exact against the reference model | every update | every update of the bench runs, on the RTL and on the final netlist (`gatesim`) | bench, `gatesim` in `release_build2` |
| standard-cell idle power | <= 15% of full load | 14.42% (2.513 of 17.424 mW) | `scripts/power_ratio.tcl` on the final netlist of `release_build2` with SPEF, TT |
| quarter rate, estimator idle | <= 40% of full load | 32.30% (5.628 mW) | same run |
| flops behind clock gates | >= 90% | 99.34% | `scripts/gated_flops.tcl` on the final layout of `release_build2` |
| SLVT share of cells | <= 35% | 0.24% | `scripts/vt_share.tcl` on the final layout of `release_build2` |
| total power, sustained workload | reported | 28.34 mW with the SRAMs at 1.5 mW each (estimate: the SRAM models give no power of their own) | `release_build2`, TT |
| static IR drop, 1.5 mW per SRAM | <= 2% per rail | 0.672% (4.71 mV) on VSS, 0.546% (3.82 mV) on VDD, estimate as above | `release_build2` |
| DRC, LVS, grid, routing | no violation | pass (ASAP7 has no antenna rules) | `release_build2` |
| starting utilization | 54% | 51.07% at the floorplan in the fixed outline; 58.4% final | floorplan, `placement` on `release_build2` |
| outline | 1.6:1, long axis west to east | die 239.760 x 149.850 um (fixed) | `DIE_SIZE`, `goals` |
| size | about 50,000 placed cells | 100,392 placed cells (83,093 synthesized) at `LANES` = 3 | `release_build2` |
| mutants | 85% of all, 70% in control logic | 93.3% and 95.0%, with three survivors that no port can show (Huambo-RBF verification plan, Mutants and coverage) | `release_build2`, CI |
| coverage | 90% of lines and branches | 99.69% lines, 99.78% branches | `release_build2`, CI |
| scan | 16 balanced chains | 16 chains of 671 or 672 flops, one lockup latch; shift check passes on the final layout | `scripts/scan_shift.tcl`, `release_build2` |
| register match against the RTL | every register | pass (`rtl`) | `release_build2` |
| hand-off views | models within 5 ps of flat timing at the SDC's point and with a BUFx2 and 20 fF, LEF true to the DEF | with a BUFx2 and 20 fF -3.14 ps (SS), -3.76 ps (TT), 2.99 ps (FF); at the SDC's point within 0.00 ps; LEF check passes | `make views` in `release_build2` |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, in the make that wrote the record, and 29 passed with `--release` on the same build; SIGNOFF PASS, 29 passed with the record compared, in one make from an empty build folder, and 29 passed with `--release` on that build | `release_build2`; `release_rebuild2` |

The power report (`doc/power.rst`), the integration notes (`doc/integration.rst`) and the release notes
(`doc/release_notes.rst`) are built from the same run. Earlier runs and their figures are in `runs/`.

## Open items

* Release 1.1's clean rebuild (`release_check`, `runs/release_check.rst`) kept only +0.8 ps of hold at
  FF, against +3.8 ps in `clean_chain_ends`. Release 1.2 holds +7.4 ps.
* Idle power, `core_clk` skew and the hold buffers miss their release 1.2 targets, as the targets table
  above says. The flow can still build a tree of its own behind each coarse gate
  (`UNIT_GATE_SLACK_PS` in the Makefile), which the release leaves off.
* Global routing tunes the clock roots' delay chains again (`flow/chain_retune.tcl`), but it skips the
  root named `early`, which holds 8,680 of the 10,570 `core_clk` registers since the coarse gates were
  cloned on it, so it compares only the mid and late roots and changed nothing in `release_build2`.
* The ECO's detailed routing stops with DRT-1231 on the `SE` pins of two working-file registers whose
  nets kept their wires (`storage[2089]`, `storage[1135]`), in every first round on this layout, also in
  a round that changed only 31 cells. `flow/eco.sh` reruns the round with those nets unrouted, so each
  first round takes three attempts, about 40 minutes. The cause inside the router was not found.
* The ECO's first round on the routed layout is rejected as worse by design when it copies clock
  drivers: the copies and the Vt swaps move hold (to -10.6 ps in `release_build2`), and the second
  round repairs on their extraction.
* In run `eco_rounds`, on release 1.1's layout, the ECO's worst hold path, from the free `scan_mode`
  input, stayed at +2.0 ps through two rounds while the repair estimated +9.0 ps. The resizer's new
  estimate of the nets of Vt-swapped cells, found in run `eco_estimate`, is a likely cause; it was not
  replayed on that layout.
* After global routing's repair, the estimate read one two-pin net from 490 stale guides (158.5 fF,
  -178.8 ps) in `clean_rebuild`, where extraction after detailed routing gave 5.9 fF
  (`runs/clean_rebuild.rst`). Repair at that stage can act on such a figure.
* The starting utilization is 51.07% in the fixed outline, under the 54% that the outline was sized at
  before the working file trim. The floorplan check holds it to at most 54%.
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

`make ci` runs the reference model's unit tests, the engine's unit tests on the schedules of 3, 4 and 5
lanes (`make engine-test`), the working file's clock gate proof and its planted
fault (`make formal formal-fault`, under a minute),
`signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis
through global placement, `signoff run --early` on the globally placed database, the floorplan and
scan check (which is also shown failing on a planted fault), and for release 1.3 the patched model's
tests and `signoff run signoff/huambo_rbf-ctx_clear.toml --only lock,design,bench` (`make eco-ci`). `.ci/run` installs what it needs (pytest, patch) and calls
it. On a clean clone of commit 1ffbd43 with an empty HOME, `.ci/run` passed in 785 s. It gives every stage the machine's 15 threads, and runs the bench, mutants and coverage beside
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
| `make signoff-1.2` | release 1.2: everything above, then `signoff run signoff/huambo_rbf.toml` with the own checks beside it; `SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv` |
| `make eco-sources` | release 1.3 sources: `rtl/`, `tb/` and `model/` copied to `build/eco/ctx_clear/src/` with the patches of `eco/ctx_clear/` applied |
| `make eco-model-test`, `make eco-function` | the patched model's unit tests; the patched bench with mutants and coverage under the release 1.3 configuration |
| `make eco-views` | release 1.3 layout: the context clear's cells added to release 1.2's `9_eco.odb` and routed (`eco/ctx_clear/insert.tcl`), then the ECO rounds, final stage and hand-off views of the release rules in `build/eco/ctx_clear/flow/` |
| `make eco-count`, `make eco-count-fault` | added cells by kind against release 1.2, with the 400-cell bound on logic and scan cells, and the count shown failing with a bound of 10 |
| `make eco-image` | `doc/images/eco_routed.png`, the release 1.3 layout with the added cells marked |
| `make signoff` | release 1.3: release 1.2's layout, the ECO and its views, then `signoff run signoff/huambo_rbf-ctx_clear.toml` with the own checks and the cell count on the ECO layout beside it; `SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv` |
| `make own-checks`, `make eco-own-checks` | the own checks alone, on release 1.2's and on release 1.3's final layout |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. The thread counts (`THREADS` and `ROUTE_THREADS`, 14 by default, as
releases 1.1 and 1.2 were built) are part of every OpenROAD stage's fingerprint, since detailed routing gives
another layout at another count. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule --lanes N`, which writes the
schedule ROM and its package) and vectors (`python3 -m model.vectors`) are regenerated from `model/`.
`make engine-test` runs the engine on the schedules of 3, 4 and 5 lanes against the cycle model; the
bench and the layout are at `LANES` = 3 only.
