# Power by group and unit

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set runs {full workload idle idle quarter quarter}
set titles {full "Full load" idle "Idle" quarter "Quarter rate"}

proc fail {message} {
    puts "FAIL power_report: $message"
    exit 1
}

proc read_file {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

# The script runs itself once more inside a catch, so that an error of its own ends in a FAIL line
if {![info exists inner]} {
    set inner 1
    if {[catch {source $script} message]} {
        fail "stopped on an error: $message"
    }
    exit 0
}

# Read the options
proc usage {message} {
    puts "FAIL power_report: $message"
    puts "usage: power_report.tcl (--netlist FILE | --odb FILE) \[--top NAME\] \[--spef FILE\] \[--sdc FILE\] \[--activity FOLDER\]"
    puts "       \[--bench FILES\] \[--models FILES\] \[--limits FILE\] \[--idle-max PCT\] \[--quarter-max PCT\] \[--jobs N\]"
    puts "       \[--build FOLDER\] \[--run NAME\] \[--rst FILE\]"
    exit 1
}
set passed {netlist odb top spef sdc activity bench models idle-max quarter-max jobs}
set options [dict create netlist "" odb "" top "" spef "" sdc "" activity "" bench "" models "" idle-max 15.0 \
    quarter-max 40.0 jobs 2 limits $root/signoff/huambo_rbf.limits.toml build $root/build/scripts/power_report \
    run "" rst ""]
if {[llength $argv] % 2} {
    usage "option [lindex $argv end] has no value"
}
foreach {key value} $argv {
    set name [string range $key 2 end]
    if {![string match --* $key] || ![dict exists $options $name]} {
        usage "unknown option $key"
    }
    dict set options $name $value
}
foreach key {idle-max quarter-max} {
    if {![string is double -strict [dict get $options $key]]} {
        usage "--$key takes a number"
    }
}
if {![string is integer -strict [dict get $options jobs]] || [dict get $options jobs] < 1} {
    usage "--jobs takes a positive integer"
}
if {![file readable [dict get $options limits]]} {
    usage "[dict get $options limits] does not exist"
}
set build [file normalize [dict get $options build]]
set run_name [dict get $options run]
file delete -force $build
file mkdir $build

# SRAM power from the limits
# The SRAM models carry no power of their own, so each SRAM counts at the figure that the limits give
# for IR drop.
set sram_mw [dict create]
set section ""
foreach line [split [read_file [dict get $options limits]] \n] {
    if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> cell value]} {
        if {![string is double -strict $value]} {
            fail "cannot read the SRAM power of $cell in [dict get $options limits]"
        }
        dict set sram_mw $cell $value
    }
}
if {![dict size $sram_mw]} {
    fail "[dict get $options limits] gives no SRAM power (macro_mw in its power section)"
}

# Power of every instance
# The ratio script simulates, or takes the activity given, and writes the power of each instance.
set command [list tclsh $root/scripts/power_ratio.tcl --instances 1 --build $build/ratio]
foreach key $passed {
    if {[dict get $options $key] ne ""} {
        lappend command --$key [dict get $options $key]
    }
}
puts "power_report: $command"
set pipe [open "|$command 2>@1" r]
set log [open $build/power_ratio.log w]
set output {}
while {[gets $pipe line] >= 0} {
    puts $log $line
    puts "   $line"
    lappend output $line
}
close $log
set status [catch {close $pipe}]
set figures [dict create]
foreach line $output {
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        dict set figures $name $value
    }
}
set verdict [lsearch -inline -regexp $output {^(PASS|FAIL) power_ratio}]
foreach name {power_full_mw power_idle_mw power_quarter_mw power_idle_ratio_pct power_quarter_ratio_pct
    power_annotated_pct_workload power_annotated_pct_idle power_annotated_pct_quarter} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        set reason [expr {$verdict ne "" ? $verdict : "exit $status, see $build/power_ratio.log"}]
        fail "the ratio script stopped before its figures: $reason"
    }
}
if {$verdict eq ""} {
    fail "the ratio script gave no verdict, see $build/power_ratio.log"
}
array set window {}
foreach line $output {
    if {[regexp {^power_ratio: (\S+)\s+activity covers ([0-9.]+) ns(, window ([0-9.]+) to ([0-9.]+) ns)?$} $line -> run length - from to]} {
        set window($run) [list $length $from $to]
    }
}
foreach {label run} $runs {
    if {![info exists window($run)]} {
        fail "the ratio script gave no activity window for $run"
    }
}

# Read the instances of each run
puts "power_report: reading the power of each instance"
array set cell_of {}
array set group_of {}
foreach {label run} $runs {
    set path $build/ratio/${run}_power.instances
    if {![file readable $path]} {
        fail "no instance power from run $run ($path)"
    }
    set lines [split [string trimright [read_file $path] \n] \n]
    if {[lindex $lines 0] ne "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w"} {
        fail "$path does not start with the expected header"
    }
    set count 0
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        lassign $fields name cell group internal switching leakage
        if {[llength $fields] != 6 || $group ni {clock register combinational macro} ||
            ![string is double -strict $internal] || ![string is double -strict $switching] ||
            ![string is double -strict $leakage]} {
            fail "cannot read line [expr {$count + 2}] of $path: $line"
        }
        if {$label eq "full"} {
            set cell_of($name) $cell
            set group_of($name) $group
        } elseif {![info exists cell_of($name)] || $cell_of($name) ne $cell || $group_of($name) ne $group} {
            fail "instance $name of run $run differs from the full-load run"
        }
        set dynamic($label,$name) [expr {$internal + $switching}]
        set static($label,$name) $leakage
        incr count
    }
    if {$count != [array size cell_of]} {
        fail "run $run holds $count instances, the full-load run [array size cell_of]"
    }
    if {$count == 0} {
        fail "$path holds no instances"
    }
}
set instances [lsort [array names cell_of]]
puts "power_report: [llength $instances] instances in each run"

# Check the groups against report_power
package require json
foreach {label run} $runs {
    set path $build/ratio/${run}_power.json
    if {![file readable $path] || [catch {json::json2dict [read_file $path]} report]} {
        fail "cannot read the power report $path"
    }
    foreach group {clock register combinational macro} {
        set sum($group) 0.0
    }
    foreach name $instances {
        set sum($group_of($name)) [expr {$sum($group_of($name)) + $dynamic($label,$name) + $static($label,$name)}]
    }
    foreach {group key} {clock Clock register Sequential combinational Combinational macro Macro} {
        if {![dict exists $report $key total]} {
            fail "the power report of run $run has no $key group"
        }
        set reported [dict get $report $key total]
        if {abs($sum($group) - $reported) > max(1e-9, 1e-3 * abs($reported))} {
            fail [format "the %s cells of run %s add up to %.6f mW, report_power gives %.6f mW" $group $run \
                [expr {1000.0 * $sum($group)}] [expr {1000.0 * $reported}]]
        }
    }
}
puts "power_report: the instances add up to the groups of report_power in each run"

# Read the connections
puts "power_report: reading the connections"
set path $build/ratio/workload_power.pins
if {![file readable $path]} {
    fail "no connections ($path)"
}
set lines [split [string trimright [read_file $path] \n] \n]
if {[lindex $lines 0] ne "instance\tpin\tdirection\tnet"} {
    fail "$path does not start with the expected header"
}
array set driver {}
array set loads {}
array set inputs {}
array set outputs {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields name pin direction net
    if {[llength $fields] != 4 || $direction ni {input output bidirect tristate}} {
        fail "cannot read line $number of $path: $line"
    }
    if {$net eq "-"} {
        continue
    }
    if {$pin eq "port"} {
        if {$direction eq "input"} {
            set driver($net) port:$name
        }
        continue
    }
    if {![info exists cell_of($name)]} {
        fail "line $number of $path names $name, which has no power"
    }
    if {$direction eq "input"} {
        lappend loads($net) $name $pin
        if {!($group_of($name) eq "register" && $pin in {CLK SE SI})} {
            lappend inputs($name) $net
        }
    } else {
        set driver($net) $name
        lappend outputs($name) $net
    }
}
if {![array size driver] || ![array size loads]} {
    fail "$path holds no connections"
}

# Units and rows
# A cell belongs to the unit in its instance path. The lanes are found in the netlist.
set units {rsqrt u_engine.u_rsqrt working_file u_engine.u_working_file estimator u_estimator
    input_stage u_input_stage output_stage u_output_stage sequencer u_engine.u_sequencer ring_node u_ring_node
    register_file u_register_file context u_engine.u_context}
set port_units {snap_ input_stage lb_ estimator ring_in_ ring_node}
set lanes [lsort -integer -unique [lmap name $instances {
    expr {[regexp {^u_engine\.g_lane\[(\d+)\]\.} $name -> lane] ? $lane : [continue]}
}]]
set rows {}
set titles_of [dict create]
foreach lane $lanes {
    lappend rows lane$lane
    dict set titles_of lane$lane "lane $lane"
}
foreach {key title} {rsqrt "reciprocal square root" working_file "working file" estimator "estimator"
    input_stage "input stage" output_stage "output stage" sequencer "sequencer" ring_node "ring node"} {
    lappend rows $key
    dict set titles_of $key $title
}
set unit_rows $rows
foreach {key title} {register_file "register file" context "context memory logic"
    control "engine and top-level control" clock_tree "clock tree buffers" hold_buffers "hold buffers"
    repair_buffers "other repair and port buffers" scan "scan enable tree and lockup latch"
    unassigned "unassigned"} {
    lappend rows $key
    dict set titles_of $key $title
}
set rest_rows [lrange $rows [llength $unit_rows] end]

proc unit_of_path {name} {
    global units
    if {[regexp {^u_engine\.g_lane\[(\d+)\]\.} $name -> lane]} {
        return lane$lane
    }
    foreach {key path} $units {
        if {[string match $path.* $name]} {
            return $key
        }
    }
    if {[string first . $name] >= 0} {
        return control
    }
    return ""
}
proc majority {labels} {
    if {![llength $labels]} {
        return ""
    }
    set counts [dict create]
    foreach unit [lsort $labels] {
        dict incr counts $unit
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
proc driver_label {net} {
    global driver unit_of port_units
    if {![info exists driver($net)]} {
        return ""
    }
    if {[string match port:* $driver($net)]} {
        foreach {prefix unit} $port_units {
            if {[string match $prefix* [string range $driver($net) 5 end]]} {
                return $unit
            }
        }
        return ""
    }
    return [expr {[info exists unit_of($driver($net))] ? $unit_of($driver($net)) : ""}]
}
proc load_labels {name} {
    global outputs loads unit_of group_of
    set found {}
    foreach net [expr {[info exists outputs($name)] ? $outputs($name) : {}}] {
        if {![info exists loads($net)]} {
            continue
        }
        foreach {load pin} $loads($net) {
            if {[info exists unit_of($load)] && !($group_of($load) eq "register" && $pin in {CLK SE SI})} {
                lappend found $unit_of($load)
            }
        }
    }
    return $found
}
proc spread {found} {
    global outputs loads unit_of
    set next {}
    foreach {name unit} $found {
        foreach net [expr {[info exists outputs($name)] ? $outputs($name) : {}}] {
            if {[info exists loads($net)]} {
                foreach {load pin} $loads($net) {
                    if {![info exists unit_of($load)]} {
                        lappend next $load
                    }
                }
            }
        }
    }
    return [lsort -unique $next]
}

# Cells with a unit path
puts "power_report: assigning cells to units"
array set unit_of {}
set open {}
foreach name $instances {
    if {$group_of($name) eq "macro" || [string match ICG* $cell_of($name)]} {
        continue
    }
    set unit [unit_of_path $name]
    if {$unit ne ""} {
        set unit_of($name) $unit
    } else {
        lappend open $name
    }
}
set by_path [array size unit_of]
if {!$by_path} {
    fail "no cell carries an instance path, so no unit can be found"
}

# Logic without a path goes to the unit whose registers or input ports drive it
# Each wave reads only the labels of the waves before, so a cell joins the nearest unit upstream.
set by_input 0
set candidates $open
while {[llength $candidates]} {
    set found {}
    foreach name $candidates {
        if {[info exists unit_of($name)] || [string match ICG* $cell_of($name)] || ![info exists inputs($name)]} {
            continue
        }
        set unit [majority [lmap net $inputs($name) {
            set unit [driver_label $net]
            expr {$unit eq "" ? [continue] : $unit}
        }]]
        if {$unit ne ""} {
            lappend found $name $unit
        }
    }
    foreach {name unit} $found {
        set unit_of($name) $unit
        incr by_input
    }
    set candidates [spread $found]
}

# What no unit drives goes to the unit that it drives, such as logic fed only by constants
set by_output 0
set candidates [lmap name $open {expr {[info exists unit_of($name)] ? [continue] : $name}}]
while {[llength $candidates]} {
    set found {}
    foreach name $candidates {
        if {[info exists unit_of($name)]} {
            continue
        }
        set unit [majority [load_labels $name]]
        if {$unit ne ""} {
            lappend found $name $unit
        }
    }
    if {![llength $found]} {
        break
    }
    foreach {name unit} $found {
        set unit_of($name) $unit
        incr by_output
    }
    set candidates [lmap name $candidates {expr {[info exists unit_of($name)] ? [continue] : $name}}]
}

# A clock gate goes to the unit whose registers or SRAMs it clocks, else to its own path
# The walk passes clock buffers and the gates below, whose registers count for the gate above.
proc clocked_labels {net} {
    global loads unit_of cell_of group_of outputs
    set found {}
    set pending [list $net]
    array set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[info exists seen($net)] || ![info exists loads($net)]} {
            continue
        }
        set seen($net) 1
        foreach {load pin} $loads($net) {
            if {[string match ICG* $cell_of($load)] || ($group_of($load) eq "clock" && [info exists outputs($load)])} {
                lappend pending {*}$outputs($load)
            } elseif {$group_of($load) eq "register" && $pin eq "CLK" && [info exists unit_of($load)]} {
                lappend found $unit_of($load)
            } elseif {$group_of($load) eq "macro" && [unit_of_path $load] ne ""} {
                lappend found [unit_of_path $load]
            }
        }
    }
    return $found
}
set by_clock 0
foreach name $instances {
    if {[string match ICG* $cell_of($name)] && [info exists outputs($name)]} {
        set unit [majority [clocked_labels [lindex $outputs($name) 0]]]
        if {$unit eq ""} {
            set unit [unit_of_path $name]
        }
        if {$unit ne ""} {
            set unit_of($name) $unit
            incr by_clock
        }
    }
}
puts "power_report: $by_path cells by their path, $by_input by their drivers, $by_output by their loads,\
    $by_clock clock gates by their registers"

# Rows
# Clock tree buffers, repair buffers and the scan enable tree keep rows of their own in the rest,
# whatever unit they serve.
array set row_of {}
set srams [dict create]
foreach name $instances {
    set cell $cell_of($name)
    if {$group_of($name) eq "macro"} {
        dict lappend srams $cell $name
        continue
    }
    if {$group_of($name) eq "clock" && ![string match ICG* $cell]} {
        set row clock_tree
    } elseif {[regexp {^hold\d+$} $name]} {
        set row hold_buffers
    } elseif {[regexp {^(place|rebuffer|wire|max_length|load_slew|input|output)\d+$} $name]} {
        set row repair_buffers
    } elseif {[regexp {^scan_(en_buffer|lockup)} $name]} {
        set row scan
    } elseif {[info exists unit_of($name)]} {
        set row $unit_of($name)
    } else {
        set row unassigned
    }
    set row_of($name) $row
}
set unassigned [lmap name $instances {
    expr {[info exists row_of($name)] && $row_of($name) eq "unassigned" ? $name : [continue]}
}]
if {[llength $unassigned]} {
    puts "power_report: [llength $unassigned] cells unassigned, such as [join [lrange $unassigned 0 4] {, }]"
}

# SRAMs at the figure of the limits
set sram_total 0.0
set sram_counts [dict create]
foreach cell [lsort [dict keys $srams]] {
    if {![dict exists $sram_mw $cell]} {
        fail "the limits give no power for the SRAM $cell"
    }
    set count [llength [dict get $srams $cell]]
    dict incr sram_counts [dict get $sram_mw $cell] $count
    set sram_total [expr {$sram_total + $count * [dict get $sram_mw $cell]}]
}
set sram_terms [join [dict values [dict map {figure count} $sram_counts {expr {"$count x $figure mW"}}]] " + "]

# Add up
# Clock network, registers and combinational logic hold the dynamic power of their cells, internal
# and switching, and leakage holds the leakage of every standard cell.
proc power_mw {label name} {
    global dynamic static
    return [expr {1000.0 * ($dynamic($label,$name) + $static($label,$name))}]
}
foreach {label run} $runs {
    foreach row $rows {
        foreach part {clock register combinational leakage} {
            set part_mw($label,$row,$part) 0.0
        }
        set buffer_mw($label,$row) 0.0
        set cells($row) 0
        set buffers($row) 0
    }
    foreach part {clock register combinational leakage} {
        set group_mw($label,$part) 0.0
    }
    set library_macro_mw($label) 0.0
}
foreach name $instances {
    if {[info exists row_of($name)] && $row_of($name) in {hold_buffers repair_buffers}} {
        set unit [expr {[info exists unit_of($name)] ? $unit_of($name) : "unassigned"}]
        incr buffers($unit)
        foreach {label run} $runs {
            set buffer_mw($label,$unit) [expr {$buffer_mw($label,$unit) + [power_mw $label $name]}]
        }
    }
    if {![info exists row_of($name)]} {
        foreach {label run} $runs {
            set library_macro_mw($label) [expr {$library_macro_mw($label) + [power_mw $label $name]}]
        }
        continue
    }
    set row $row_of($name)
    set group $group_of($name)
    incr cells($row)
    foreach {label run} $runs {
        set dynamic_mw [expr {1000.0 * $dynamic($label,$name)}]
        set leakage_mw [expr {1000.0 * $static($label,$name)}]
        set part_mw($label,$row,$group) [expr {$part_mw($label,$row,$group) + $dynamic_mw}]
        set part_mw($label,$row,leakage) [expr {$part_mw($label,$row,leakage) + $leakage_mw}]
        set group_mw($label,$group) [expr {$group_mw($label,$group) + $dynamic_mw}]
        set group_mw($label,leakage) [expr {$group_mw($label,leakage) + $leakage_mw}]
    }
}
foreach {label run} $runs {
    set total_mw($label) 0.0
    foreach part {clock register combinational leakage} {
        set total_mw($label) [expr {$total_mw($label) + $group_mw($label,$part)}]
    }
    foreach row $rows {
        set row_mw($label,$row) 0.0
        foreach part {clock register combinational leakage} {
            set row_mw($label,$row) [expr {$row_mw($label,$row) + $part_mw($label,$row,$part)}]
        }
    }
    set figure [dict get $figures power_${label}_mw]
    if {abs($total_mw($label) - $figure) > max(0.001, 1e-3 * $figure)} {
        fail [format "the standard cells of run %s add up to %.4f mW, the ratio script gives %.4f mW" \
            $run $total_mw($label) $figure]
    }
}

puts [format "power_report: the SRAM models give %.3f mW at full load, left out for the figure of the limits" \
    $library_macro_mw(full)]

# Ratios
set idle_ratio [expr {100.0 * $total_mw(idle) / $total_mw(full)}]
set quarter_ratio [expr {100.0 * $total_mw(quarter) / $total_mw(full)}]
set idle_max [dict get $options idle-max]
set quarter_max [dict get $options quarter-max]
set verdict [expr {$idle_ratio <= $idle_max && $quarter_ratio <= $quarter_max ? "PASS" : "FAIL"}]

# Tables
# Each table is printed as reStructuredText, for the power document, and into the log.
proc table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set format [join [lmap width $widths {expr {"%-${width}s"}}] " "]
    set lines [list $rule [string trimright [format $format {*}$header]] $rule]
    foreach row $rows {
        lappend lines [string trimright [format $format {*}$row]]
    }
    lappend lines $rule
    return [join $lines \n]
}
proc mw {value} {
    return [format %.3f $value]
}
proc verdict_of {ratio limit} {
    return [expr {$ratio <= $limit ? "pass" : "fail"}]
}
proc row_title {row} {
    global titles_of rest_rows
    set title [dict get $titles_of $row]
    return [expr {$row in $rest_rows ? "rest, $title" : $title}]
}
set columns [lmap {label run} $runs {expr {"[dict get $titles $label] (mW)"}}]
set shown [lmap row $rows {expr {$row eq "unassigned" && !$cells($row) ? [continue] : $row}}]

# Windows
set body {}
foreach {label run} $runs {
    lassign $window($run) length from to
    lappend body [list [dict get $titles $label] ``$run`` \
        [expr {$from eq "" ? "not recorded" : [format "%.1f to %.1f" $from $to]}] \
        [format %.1f $length] [dict get $figures power_annotated_pct_$run]]
}
set windows_table [table {Workload "Bench run" "Window (ns)" "Length (ns)" "Annotated pins (%)"} $body]

# Groups
set body {}
foreach {part title} {clock "clock network" register "registers" combinational "combinational logic"
    leakage "leakage"} {
    lappend body [list $title {*}[lmap {label run} $runs {mw $group_mw($label,$part)}]]
}
lappend body [list "standard cells" {*}[lmap {label run} $runs {mw $total_mw($label)}]]
lappend body [list "SRAMs, estimate ([expr {$sram_terms eq "" ? "none" : $sram_terms}])" \
    {*}[lmap {label run} $runs {mw $sram_total}]]
lappend body [list "total, estimate" {*}[lmap {label run} $runs {mw [expr {$total_mw($label) + $sram_total}]}]]
set groups_table [table [list "Group (mW)" {*}[lmap {label run} $runs {dict get $titles $label}]] $body]

# Ratios
set body [list \
    [list Idle [mw $total_mw(idle)] [format %.2f $idle_ratio] [format %.1f $idle_max] \
        [verdict_of $idle_ratio $idle_max]] \
    [list "Quarter rate" [mw $total_mw(quarter)] [format %.2f $quarter_ratio] [format %.1f $quarter_max] \
        [verdict_of $quarter_ratio $quarter_max]]]
set ratio_table [table {Workload "Standard cells (mW)" "Share of full load (%)" "Limit (%)" Result} $body]

# Units
set body {}
foreach row $shown {
    set share [expr {$row_mw(full,$row) > 0 ? [format %.1f [expr {100.0 * $row_mw(idle,$row) / $row_mw(full,$row)}]] : "none"}]
    lappend body [list [row_title $row] $cells($row) {*}[lmap {label run} $runs {mw $row_mw($label,$row)}] $share]
}
lappend body [list "standard cells" [array size row_of] {*}[lmap {label run} $runs {mw $total_mw($label)}] \
    [format %.1f $idle_ratio]]
set units_table [table [list Unit Cells {*}$columns "Idle of full (%)"] $body]

# Idle by unit and group
set parts {clock register combinational leakage}
set body {}
foreach row $shown {
    lappend body [list [row_title $row] {*}[lmap part $parts {mw $part_mw(idle,$row,$part)}] [mw $row_mw(idle,$row)]]
}
lappend body [list "standard cells" {*}[lmap part $parts {mw $group_mw(idle,$part)}] [mw $total_mw(idle)]]
set idle_table [table {"Unit, idle (mW)" "Clock network" Registers Combinational Leakage Total} $body]

# Buffers by driving unit
set body {}
foreach row $rows {
    if {$buffers($row)} {
        lappend body [list [dict get $titles_of $row] $buffers($row) {*}[lmap {label run} $runs {mw $buffer_mw($label,$row)}]]
    }
}
set buffers_table [table [list "Driving unit" Cells {*}$columns] $body]

set source [expr {$run_name eq "" ? " (TT)" : " (run ``$run_name``, TT)"}]
set text ""
foreach {title table} [list "Activity windows" $windows_table "Power by group" $groups_table "Ratios" $ratio_table \
    "Power by unit" $units_table "Idle power by unit and group" $idle_table \
    "Hold and repair buffers by driving unit" $buffers_table] {
    append text "$title$source\n\n$table\n\n"
}
puts ""
puts -nonewline $text
if {[dict get $options rst] ne ""} {
    set file [open [dict get $options rst] w]
    puts -nonewline $file [string trimright $text]\n
    close $file
    puts "power_report: tables written to [dict get $options rst]"
}

# Figures and verdict
foreach {label run} $runs {
    foreach part {clock register combinational leakage} {
        puts [format "FIGURE power_%s_%s_mw %.4f" $label $part $group_mw($label,$part)]
    }
    foreach row $rows {
        puts [format "FIGURE power_%s_unit_%s_mw %.4f" $label $row $row_mw($label,$row)]
    }
}
puts [format "FIGURE power_sram_estimate_mw %.4f" $sram_total]
puts [format "FIGURE power_idle_ratio_pct %.2f" $idle_ratio]
puts [format "FIGURE power_quarter_ratio_pct %.2f" $quarter_ratio]
puts [format "%s power_report: idle %.2f%% (limit %.1f%%), quarter %.2f%% (limit %.1f%%) of full load %.3f mW%s" \
    $verdict $idle_ratio $idle_max $quarter_ratio $quarter_max $total_mw(full) \
    [expr {[dict get $options spef] eq "" ? ", estimate without parasitics" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
