# Fill, checks and hand-off files of the routed layout
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/9_eco.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]

# Filler cells only: decap cells placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Layout files: the database and the DEF are written before extraction
save_stage 10_final
write_def $build/10_final.def
write_verilog $build/10_final.v
write_verilog -include_pwr_gnd $build/10_final_pg.v
write_sdc -no_timestamp $build/10_final.sdc

# Extracted timing with the kit's extraction rules
source $::env(FLOW_DIR)/timing_summary.tcl
extract_and_read $build/10_final.spef
record_timing "final, extracted"
write_summary $build/reports/10_final.txt
