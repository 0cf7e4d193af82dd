# Huambo-RBF implementation constraints
# Times in ps, loads in fF

# Clocks
create_clock -name core_clk -period 1017.25 [get_ports core_clk]
create_clock -name ring_clk -period 8138 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Input ports' hold is repaired against inputs that change 30 ps before the reference register's
# clock: routing added 11 ps to a scan input's hold miss after repair at global route (run
# signoff_first), and long port nets change the most.
set port_hold_margin 30

# Snapshot stream
set snapshot [get_ports {snap_valid snap_data* snap_tag*}]
set_input_delay {*}$core -max 410 $snapshot
set_input_delay {*}$core -min -$port_hold_margin $snapshot
set_output_delay {*}$core -max 410 [get_ports snap_ready]
set_output_delay {*}$core -min 0 [get_ports snap_ready]

# Loopback stream
set loopback [get_ports {lb_valid lb_data*}]
set_input_delay {*}$core -max 510 $loopback
set_input_delay {*}$core -min -$port_hold_margin $loopback

# Eigenvector stream
set eigenvectors [get_ports {eig_valid eig_data* eig_tag*}]
set_output_delay {*}$core -max 460 $eigenvectors
set_output_delay {*}$core -min 0 $eigenvectors

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 3300 $ring_inputs
set_input_delay {*}$ring -min -$port_hold_margin $ring_inputs
set_output_delay {*}$ring -max 3300 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan ports at 40% of the core period
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 406.9 $scan_inputs
set_input_delay {*}$core -min -$port_hold_margin $scan_inputs
set_output_delay {*}$core -max 406.9 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en and scan_mode stay free here, so the flow repairs shift hold with the functional paths.
# They switch only between shift and capture, at the 100 MHz tester rate, so their paths get ten core periods.
set_multicycle_path -setup -end 10 -from [get_ports {scan_en scan_mode}]
set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}]

# Asynchronous resets
# The reset ports are sampled by two-stage synchronizers, so their paths are bounded, not timed to an edge.
set resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk -max [get_ports ring_rst_n]
set_max_delay 1017.25 -ignore_clock_latency -from $resets -to [get_pins -hierarchical *_reset.u_sync.first_stage*/D]

# Shift times both reset ports as core inputs at the reference register's clock, and their core_clk
# synchronizers sit on the late root, so their hold is repaired here with the other core inputs'
# margin (run signoff_copies: core_rst_n -36.8 ps at SS in shift; run signoff_trim: ring_rst_n
# -9.5 ps at FF in shift). ring_rst_n keeps its ring_clk arrival for the bounds above and gets only
# this earliest arrival against core_clk, so its hold is never timed from ring_clk's ideal edge.
set_input_delay {*}$core -min -$port_hold_margin [get_ports core_rst_n]
set_input_delay {*}$core -min -$port_hold_margin -add_delay [get_ports ring_rst_n]

# In scan mode the reset ports drive the reset trees directly, at the shift rate.
set_max_delay 10000 -ignore_clock_latency -from $resets

# Ring to core crossing
# The request passes a two-stage synchronizer and the fields that it qualifies are held until the
# acknowledgment returns, so one core period bounds every bit well inside the synchronizer's latency.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_access.u_request_sync.first_stage*/D u_ring_node.u_access.acc_write*/D u_ring_node.u_access.acc_addr*/D u_ring_node.u_access.acc_wdata*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_access.u_request_sync.first_stage*/D u_ring_node.u_access.acc_write*/D u_ring_node.u_access.acc_addr*/D u_ring_node.u_access.acc_wdata*/D}]

# Core to ring crossing
# The acknowledgment passes a two-stage synchronizer and the read data and status are held until the request falls.
# The limit starts at the core_clk registers, not at the clock, so that paths from the free scan_en and scan_mode
# ports keep their multicycle path above instead of taking this limit from the port's input delay.
set_max_delay 1017.25 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.result_data*/D u_ring_node.result_status*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.result_data*/D u_ring_node.result_status*/D}]
