# Detailed routing on M2 to M7
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/8_1_grt.odb $::env(FLOW_SDC)
if {![grt::have_routes]} {
    error "8_1_grt.odb holds no global routes"
}
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build/reports/8_route_drc.rpt -output_maze $build/logs/8_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
set markers [drt::detailed_route_num_drvs]
puts "detailed_route: $markers violations left"
check_antennas -report_file $build/reports/8_route_antenna.rpt
save_stage 8_route
set report [open $build/reports/8_route.txt w]
puts $report [format "%-34s %9d" "router violations" $markers]
close $report
