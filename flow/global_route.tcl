# Global routing with timing repair on its parasitics
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/7_cts.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_summary.tcl

# Signals on M2 to M7, the clock from M4 up
# M1 holds the cell pins and rails, and M2 the most pin access, so it gets the largest reduction.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25

pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $build/reports/8_1_congestion.rpt -verbose} message]} {
    write_db $build/8_1_grt_failed.odb
    error "global routing failed: $message"
}
estimate_parasitics -global_routing
record_timing "global route"

# Tune the delay chains again on global-route parasitics
# On the tree of run gate_roots the working file's registers came 32 to 49 ps later on this estimate
# than on the placement estimate that the tree stage tuned on, while the reciprocal square root's and
# the estimator's came up to 18 ps earlier, so the register range grew from 108 to 156 ps and hold
# failed on 4,711 endpoints before repair.
source $::env(FLOW_DIR)/clock_roots.tcl
source $::env(FLOW_DIR)/chain_retune.tcl
set_placement_padding -global -left 1 -right 1
read_chains
retune_chains core_clk 10 4
retune_chains ring_clk 10 4
record_timing "global route, chains tuned"

# Repair slew and capacitance, then setup and hold on global-route parasitics
# Cells that move are rerouted incrementally. The slew margin keeps the data pins a quarter under
# their limit on this estimate: with 15% the routed layout of run clean_chain_ends had 55 pins over
# the 320 ps limit at SS, up to 401 ps, all of which the ECO had to repair.
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -max_iterations 300
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/8_1_congestion_repair_timing.rpt
check_supplies
estimate_parasitics -global_routing
record_timing "global route, after repair"
save_stage 8_1_grt
write_summary $build/reports/8_1_grt.txt
