# Huambo-RBF

## Building

The flow needs the tools of this machine: Yosys with its SystemVerilog front end, OpenROAD, KLayout,
Verilator and the sign-off command `signoff`. It uses the ASAP7 platform of OpenROAD-flow-scripts where it
is installed (`FLOW_HOME`, by default `/opt/orfs/flow`). Every result goes under `build/`.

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
| `make ci` | the test command: testbench, flow through global placement, early sign-off and the floorplan check |

Each stage writes its log to `build/flow/logs/` and its report to `build/flow/reports/`. A stage runs again
when the content of its scripts, constraints, sources or settings changes, because `build/` is kept between
checkouts. `LANES` (3 to 5) is set in the Makefile. The tools use at most six threads.
