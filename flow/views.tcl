# Hand-off views of one corner
# Each corner is written in a session of its own, since with several corners loaded the fast model
# takes the slow clock-to-output delays and hides hold misses at the top level.
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [string toupper $corner]
set_thread_count $::env(THREADS)

# Read this corner's Liberty and the final layout
foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/10_final.odb
read_spef $build/10_final.spef

# Read the functional constraints without their driving cells
# The timing model would otherwise count the clock port's driving cell into every arc.
set ::clock_tree_built 1
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(FLOW_DIR)/../constraints/huambo_rbf_func.sdc
rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

file mkdir $build/views
write_timing_model -library_name huambo_rbf_$corner -cell_name huambo_rbf $build/views/huambo_rbf_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $build/views/huambo_rbf.lef
}
puts "Wrote the $corner views"
