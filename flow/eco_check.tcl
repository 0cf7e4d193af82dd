# Timing of a written ECO round
# The round's own closing figures come from the session that repaired it. This session reads the
# database that the round wrote and extracts it again, so the stage judges what it hands on.
source $::env(FLOW_DIR)/setup.tcl
set out $::env(ECO_OUTPUT)
load_stage $build/$out.odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_DIR)/timing_summary.tcl

# Extract the written layout
extract_and_read $build/${out}_check.spef
record_timing "written layout, extracted"

# Compare with the stage's margins
set setup [sta::worst_slack -corner ss -max]
set hold [sta::worst_slack -corner ff -min]
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
set figures [format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, worst slew %.1f ps against a limit of %.1f ps" \
    $setup $hold [expr {$slew_limit - $slew_slack}] $slew_limit]
set misses {}
if {$setup < $::env(ECO_CLOSE_SETUP_PS)} {
    lappend misses "setup under $::env(ECO_CLOSE_SETUP_PS) ps"
}
if {$hold < $::env(ECO_CLOSE_HOLD_PS)} {
    lappend misses "hold under $::env(ECO_CLOSE_HOLD_PS) ps"
}
if {$slew_slack < $::env(ECO_CLOSE_SLEW_PS)} {
    lappend misses "slew within $::env(ECO_CLOSE_SLEW_PS) ps of its limit"
}
set report [open $build/reports/$out.txt a]
puts $report ""
puts $report "written layout, extracted in a session of its own: $figures"
puts $report [string trim [sta::redirect_string_begin; report_check_types -max_slew; sta::redirect_string_end]]
puts $report [expr {[llength $misses] ? "margins NOT met: [join $misses {, }]" : "margins met"}]
close $report
if {[llength $misses]} {
    puts "eco_check: $out: $figures; margins not met: [join $misses {, }]"
    exit 2
}
puts "eco_check: $out: $figures; margins met"
