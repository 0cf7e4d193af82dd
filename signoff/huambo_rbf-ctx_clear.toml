# Huambo-RBF release 1.3 sign-off: context clear ECO

include = "signoff/huambo_rbf.limits.toml"
design = "eco/ctx_clear/design.json"

# About 120,000 cells and nine SRAMs: every tool's time-out is tripled
patience = 3

# ECO build folder, which a run on a copied layout can change with -D flow=FOLDER
[vars]
flow = "build/eco/ctx_clear/flow"

[files]
# Synthesis of the patched RTL and the ECO's final layout
synth = "$flow/1_synth.v"
odb = "$flow/10_final.odb"
gds = "$flow/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huambo_rbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huambo_rbf_shift.sdc"]

# Context SRAMs, with models that overwrite the word on a write
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enables and the chains are put in by the flow after synthesis"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each sampled by two-stage synchronizers in both clocks"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the tester drives the resets directly, in step with both shift clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.u_access.acknowledge_reg"]
reason = "request and acknowledgment of the ring access handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write*", "u_ring_node.request_address*", "u_ring_node.request_data*"]
reason = "request fields, held from the request until the acknowledgment returns, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.acc_rdata*", "u_register_file.acc_status*"]
reason = "read data and status, held until the request falls, captured once the synchronized acknowledgment is seen"

# Scan lockup latch between the ring_clk and core_clk parts of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch that the stitching places where a scan chain passes from ring_clk to core_clk flops"

# Release 1.2's routed layout, which the ECO reads, against the ECO's final layout
# The start has no filler cells, which the final stage places after the ECO as in release 1.2, so
# every filler cell of the final layout is new. Filler cells have no signal pin. The tap cells of
# release 1.2 stay where they are, and the ECO adds none.
[frozen]
start = "build/flow/9_eco.odb"
keep = [
    "ports",      # the same ports, so integration's netlist and instance are unchanged
    "pins",       # the same pin shapes, so the chip's routes to the block stay valid
    "pin_order",  # the same edges and order, as the floorplan of the chip expects
    "outline",    # die and core are fixed at RTL freeze
    "placement",  # no cell of release 1.2 is moved or removed, so the ECO stays local
]

# Targets of the ECO: no cell of release 1.2 moved or removed, and at most 1,000 new cells with pins
# The bound on logic and scan cells alone is the project's own count (eco/ctx_clear/count_cells.tcl).
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000
