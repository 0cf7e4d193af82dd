# Huambo-RBF limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Snapshot stream
[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Loopback stream
[[timing.port]]
name = ["lb_*"]
modes = ["func"]
input_ns = [0.0, 0.510]

# Eigenvector stream
[[timing.port]]
name = ["eig_*"]
modes = ["func"]
output_ns = [0.0, 0.460]

# Configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and fixed latency
[[goal]]
figure = "bench_update_interval_cycles"
max = 393

[[goal]]
figure = "bench_max_latency_cycles"
max = 400

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: 239.760 x 149.850 um, 1.6:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 35927
max = 35929
