# Timing records shared by the stages after the clock tree

set ::summary {}

# Record setup at SS and hold at FF
proc record_timing {label} {
    set figures [list $label]
    foreach {corner kind} {ss -max ff -min} {
        lappend figures [sta::worst_slack -corner $corner $kind] [sta::total_negative_slack -corner $corner $kind]
    }
    lappend ::summary $figures
    puts [format "%s: setup WNS %.1f TNS %.1f ps at SS, hold WNS %.1f TNS %.1f ps at FF" {*}$figures]
}

# Summary table with cell counts, and the worst paths
proc write_summary {file} {
    set block [ord::get_db_block]
    set report [open $file w]
    puts $report [format "%-34s %9s %9s %9s %9s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    puts $report [format "%-34s %9s %9s %9s %9s" "" "SS (ps)" "SS (ps)" "FF (ps)" "FF (ps)"]
    foreach figures $::summary {
        puts $report [format "%-34s %9.1f %9.1f %9.1f %9.1f" {*}$figures]
    }
    set cells 0
    set hold 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        incr slvt [string match *_SL [$master getName]]
        incr hold [string match hold* [$inst getName]]
    }
    puts $report [format "%-34s %9d" "placed cells (no taps, fill)" $cells]
    puts $report [format "%-34s %9d" "hold buffers" $hold]
    puts $report [format "%-34s %9.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
    puts $report [format "%-34s %9d" "setup endpoints failing" [sta::endpoint_violation_count max]]
    puts $report [format "%-34s %9d" "hold endpoints failing" [sta::endpoint_violation_count min]]
    puts $report [format "%-34s %s" "design area" [string trim [sta::redirect_string_begin; report_design_area; sta::redirect_string_end]]]
    close $report
    set base [file rootname $file]
    report_checks -corner ss -path_delay max -group_path_count 20 -format end > ${base}_ends.txt
    report_checks -corner ff -path_delay min -group_path_count 20 -format end >> ${base}_ends.txt
    report_checks -corner ss -path_delay max -fields {slew cap input fanout} -digits 1 > ${base}_worst.txt
    report_checks -corner ff -path_delay min -fields {slew cap input fanout} -digits 1 >> ${base}_worst.txt
    puts [exec cat $file]
}
