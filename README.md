# Huambo-RBF

Huambo-RBF is the reciprocity beamforming subspace tracker of a 5G handset modem. For each of 256
subbands it keeps the square-root factor R of the exponentially weighted 4x4 downlink channel covariance
and the two dominant eigenvectors. Each block of four snapshots updates R by Householder
triangularization, and one orthogonal-iteration step with a two-column Householder QR gives the new
eigenvectors. A loopback estimator measures the per-chain phase and amplitude mismatch, and a byte-wide
configuration ring reaches the register file. The block is one flat ASAP7 macro, `huambo_rbf`, clocked at
983.04 MHz, with nine SRAMs (eight `fakeram_256x64`, one `fakeram7_256x32`).

![Placed layout](doc/images/placed.png)

The picture shows the placed design (SRAM row along the north edge, standard cells below).
__PICTURE_RUN__

**Status: not signed off.** The RTL, the reference model and the testbench are complete and pass, and the
flow reaches detailed placement. Setup timing at the slow corner is not met yet, and the clock tree,
routing, GDS and the full sign-off run are still to come. Open items are listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
__TARGET_ROWS__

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

`make ci` runs `signoff run signoff/huambo_rbf.toml --only lock,design,bench,mutants`, the flow from
synthesis through global placement, `signoff run --early` on the globally placed database, and the
floorplan and scan check (which is also shown failing on a planted fault). `.ci/run` installs what it
needs and calls it.

## Building

| Command | Result |
|---|---|
| `make synth` | netlist `build/flow/1_synth.v` and its cell report |
| `make floorplan` | outline, SRAM row, pins and taps in `build/flow/2_floorplan.odb` |
| `make pdn` | power grid in `build/flow/3_pdn.odb` |
| `make scan` | scan flops in `build/flow/4_scan.odb` |
| `make global_place` | global placement in `build/flow/5_1_global.odb` |
| `make place` | repaired and legal placement in `build/flow/5_place.odb` with its timing report |
| `make check-floorplan` | floorplan and scan targets checked on the placed design |
| `make early` | sign-off of constraints and taps on the placed design |
| `make ir` | static IR drop estimate of the placed design at the default activity |
| `make ci` | the test command |

A stage runs again when the content of its scripts, constraints, sources or settings changes, because
`build/` is kept between checkouts. `LANES` (3 to 5) is set in the Makefile and in the top level's
parameter, and the reference model's schedule (`python3 -m model.schedule`) and vectors
(`python3 -m model.vectors`) are regenerated from `model/`.
