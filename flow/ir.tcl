# Static IR drop estimate
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/5_place.odb $::env(FLOW_SDC)
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, which stops the analysis, so they get the
# extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Analyze both rails at the slow corner
# With no workload activity the power is the timer's default toggle rate, so the figures are
# an estimate for finding weak spots in the grid, not a sign-off result.
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file $build/reports/ir_$net.csv
}
