# Huambo-RBF scan shift mode
# Times in ps, loads in fF

# Clocks
# The tester drives both clocks at 100 MHz from one edge, so a chain can pass from one clock to the
# other through a lockup latch and be timed as a synchronous path.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}

# Test mode
# Scan mode hands the resets to the tester and keeps the SRAMs deselected.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en at 1 on the scan flops' SE pins, not at the port. OpenSTA passes no edge through an
# ASAP7 clock gate whose test enable is held at 1, so a constant at the port would leave every flop
# behind a gate without a shift check. The gates' test enables stay free and pass the clock, as the
# gates do on silicon in shift.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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

# Every port at 40% of the shift period
# In scan mode the reset ports drive the reset trees directly, the register-file side of the ring
# access included, so both count as core inputs: ring_rst_n reaches core_clk registers as well as
# ring_clk ones, and both clocks come from the one tester edge.
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_inputs [get_ports {core_rst_n ring_rst_n snap_valid snap_data* snap_tag* lb_valid lb_data* scan_en scan_in*}]
set core_outputs [get_ports {snap_ready eig_valid eig_data* eig_tag* scan_out*}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# The crossing bounds below start at clocks, so they would also take in the reset ports' paths to
# the synchronizers. A bound from the ports themselves takes precedence and gives those paths the
# shift period that every other input path has.
set_max_delay 10000 -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core crossing
# Functional crossings carry no data in shift, so they keep their functional bounds here, with no
# hold check between the two clock trees.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_access.u_request_sync.first_stage*/D u_ring_node.u_access.acc_write*/D u_ring_node.u_access.acc_addr*/D u_ring_node.u_access.acc_wdata*/D}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_ring_node.u_access.u_request_sync.first_stage*/D u_ring_node.u_access.acc_write*/D u_ring_node.u_access.acc_addr*/D u_ring_node.u_access.acc_wdata*/D}]

# Core to ring crossing
# As above, for the acknowledgment synchronizer and the held read data and status.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.result_data*/D u_ring_node.result_status*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_ring_node.u_acknowledge_sync.first_stage*/D u_ring_node.result_data*/D u_ring_node.result_status*/D}]

# Stop unless a rising clock edge reaches every scan flop
sta::worst_slack_cmd max
set unclocked {}
foreach pin [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"] {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set clocked 0
    while {!$clocked && [$paths has_next]} {
        set clocked [regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]
    }
    $paths finish
    if {!$clocked} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops get no rising clock edge in shift mode, among them [lrange $unclocked 0 4]"
}
