# Wire RC correlation with extraction
source $::env(FLOW_DIR)/setup.tcl
set output $::env(CORRELATION_DIR)
set routed_odb $build/8_route.odb
set extracted_spef $build/9_1_eco_routed.spef
foreach file [list $routed_odb $extracted_spef $::env(FLOW_SDC) $platform/setRC.tcl] {
    if {![file readable $file]} {
        error "rc_correlation: $file is missing"
    }
}
file mkdir $output

proc progress {message} {
    puts "rc_correlation: [clock format [clock seconds] -format %H:%M:%S] $message"
    flush stdout
}

# SPEF net totals in fF and kohm
# The database keeps the SPEF's escapes of bus brackets but not those of dots, so only the dots are
# unescaped.
proc read_spef_totals {file cap_name res_name} {
    upvar $cap_name cap $res_name res
    if {![file readable $file]} {
        error "rc_correlation: $file is missing"
    }
    set block [ord::get_db_block]
    set channel [open $file r]
    fconfigure $channel -buffersize 1048576
    set section header
    set cap_scale ""
    set res_scale ""
    set net ""
    set count 0
    while {[gets $channel line] >= 0} {
        switch -glob -- $line {
            "\*D_NET *" {
                if {![regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
                    close $channel
                    error "rc_correlation: $file: unparsed net line '$line'"
                }
                if {[info exists names($net)]} {
                    set net $names($net)
                }
                if {[$block findNet $net] eq "NULL"} {
                    set written $net
                    set net [string map {\\. . \\/ /} $written]
                    if {[$block findNet $net] eq "NULL"} {
                        close $channel
                        error "rc_correlation: $file names net $written, which the database lacks"
                    }
                }
                set cap($net) [expr {$total * $cap_scale}]
                set res($net) 0.0
                set section net
                incr count
            }
            "\*RES" { set section res }
            "\*CAP" - "\*CONN" - "\*END" { set section net }
            "\*NAME_MAP" { set section names }
            "\*C_UNIT *" {
                set cap_scale [expr {[lindex $line 1] * [dict get {PF 1000.0 FF 1.0} [lindex $line 2]]}]
            }
            "\*R_UNIT *" {
                set res_scale [expr {[lindex $line 1] * [dict get {OHM 0.001 KOHM 1.0} [lindex $line 2]]}]
            }
            default {
                if {$section eq "res"} {
                    set fields [split [string trim $line]]
                    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
                        close $channel
                        error "rc_correlation: $file: unparsed resistor line '$line'"
                    }
                    set res($net) [expr {$res($net) + [lindex $fields 3] * $res_scale}]
                } elseif {$section eq "names" && [regexp {^(\*\S+) (\S+)} $line -> index name]} {
                    set names($index) $name
                }
            }
        }
    }
    close $channel
    if {!$count} {
        error "rc_correlation: $file holds no nets"
    }
    return $count
}

# Lengths by layer per net
proc read_wire_lengths {file tool total_name layer_name vias_name} {
    upvar $total_name total $layer_name layer $vias_name vias
    if {![file readable $file]} {
        error "rc_correlation: $file is missing"
    }
    set channel [open $file r]
    set header [gets $channel]
    set layers [lmap name [lrange $header 5 end-1] {string map {_wl {}} $name}]
    set count 0
    while {[gets $channel line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] ne "$tool:" || [llength $fields] != [llength $header]} {
            close $channel
            error "rc_correlation: $file: unparsed line '$line'"
        }
        set net [lindex $fields 1]
        set total($net) [lindex $fields 2]
        set vias($net) [lindex $fields 4]
        foreach name $layers value [lrange $fields 5 end-1] {
            set layer($net,$name) $value
        }
        incr count
    }
    close $channel
    return $count
}

# Statistics
proc sum {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return $total
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return NaN
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc correlation {xs ys} {
    set count [llength $xs]
    if {$count < 2} {
        return NaN
    }
    set mean_x [expr {[sum $xs] / $count}]
    set mean_y [expr {[sum $ys] / $count}]
    set sxx 0.0
    set syy 0.0
    set sxy 0.0
    foreach x $xs y $ys {
        set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
        set syy [expr {$syy + ($y - $mean_y) ** 2}]
        set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    }
    if {$sxx == 0 || $syy == 0} {
        return NaN
    }
    return [expr {$sxy / sqrt($sxx * $syy)}]
}

proc ratio {numerator denominator} {
    if {$denominator == 0} {
        return NaN
    }
    return [expr {double($numerator) / $denominator}]
}

# Least squares
proc least_squares {normal right} {
    set size [llength $right]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $normal $row $column]) > abs([lindex $normal $pivot $column])} {
                set pivot $row
            }
        }
        if {[lindex $normal $pivot $column] == 0} {
            error "rc_correlation: singular layer fit"
        }
        if {$pivot != $column} {
            set swap [lindex $normal $pivot]
            lset normal $pivot [lindex $normal $column]
            lset normal $column $swap
            set swap [lindex $right $pivot]
            lset right $pivot [lindex $right $column]
            lset right $column $swap
        }
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $normal $row $column] / [lindex $normal $column $column]}]
            for {set k $column} {$k < $size} {incr k} {
                lset normal $row $k [expr {[lindex $normal $row $k] - $factor * [lindex $normal $column $k]}]
            }
            lset right $row [expr {[lindex $right $row] - $factor * [lindex $right $column]}]
        }
    }
    set solution [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set value [lindex $right $row]
        for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
            set value [expr {$value - [lindex $normal $row $k] * [lindex $solution $k]}]
        }
        lset solution $row [expr {$value / [lindex $normal $row $row]}]
    }
    return $solution
}

# Wire RC in kohm and fF per micron
# The estimator keeps ohm and farad per meter.
proc wire_rc {} {
    set scene [sta::cmd_scene]
    return [dict create \
        signal_r [expr {[est::wire_signal_resistance $scene] * 1e-9}] signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}] \
        clock_r [expr {[est::wire_clk_resistance $scene] * 1e-9}] clock_c [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}

proc layer_rc {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set scene [sta::cmd_scene]
    return [list [expr {[est::layer_resistance $layer $scene] * 1e-9}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
}

# Estimated SS totals
proc estimate_totals {kind spef cap_name res_name} {
    upvar $cap_name cap $res_name res
    set root [file rootname $spef]
    file delete ${root}_ss.spef ${root}_ff.spef
    estimate_parasitics $kind -spef_file $spef
    return [read_spef_totals ${root}_ss.spef cap res]
}

# Setup at SS per endpoint
# slack_max is the worst of both corners, so the pass on the SPEF checks that SS sets it.
set endpoints {}
proc record_timing {mode} {
    global timing endpoint_slack endpoints
    if {![llength $endpoints]} {
        set endpoints [sta::endpoints]
    }
    set wns [sta::worst_slack -corner ss -max]
    set tns [sta::total_negative_slack -corner ss -max]
    set timing($mode) [list $wns $tns]
    set index 0
    set worst_pin ""
    set worst_slack Inf
    foreach pin $endpoints {
        set slack [get_property $pin slack_max]
        set endpoint_slack($mode,$index) $slack
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst_pin $pin
        }
        incr index
    }
    progress [format "%s: setup WNS %.1f TNS %.1f ps at SS, worst endpoint %s" $mode $wns $tns [get_full_name $worst_pin]]
}

# Load the routed layout
progress "loading $routed_odb"
load_stage $routed_odb $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {![grt::have_routes]} {
    error "rc_correlation: $routed_odb holds no global routes"
}
set platform_rc [wire_rc]

# Nets, pins and half-perimeters
set nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    set x_min Inf
    set x_max -Inf
    set y_min Inf
    set y_max -Inf
    set count 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
        incr count
    }
    if {$count < 2} {
        continue
    }
    set kind($name) [expr {$type eq "CLOCK" ? "clock" : "signal"}]
    set pins($name) $count
    set hpwl($name) [expr {($x_max - $x_min + $y_max - $y_min) / $dbu}]
    lappend nets $name
}
progress "[llength $nets] nets with two or more pins, [llength [lsearch -all -exact [array get kind] clock]] of them clock nets"

# Routed lengths
# report_wire_length finds nets by their unescaped names, and its log of every net goes to a file.
set lookup_names [lmap net $nets {string map {\\ {}} $net}]
file delete $output/detailed_route_lengths.txt $output/global_route_lengths.txt
tee -quiet -file $output/route_lengths.log \
    [list report_wire_length -net $lookup_names -file $output/detailed_route_lengths.txt -detailed_route -verbose]
tee -quiet -append -file $output/route_lengths.log \
    [list report_wire_length -net $lookup_names -file $output/global_route_lengths.txt -global_route -verbose]
progress "[read_wire_lengths $output/detailed_route_lengths.txt drt routed routed_layer routed_vias] nets with detailed routes"
progress "[read_wire_lengths $output/global_route_lengths.txt grt global global_layer global_vias] nets with global routes"

# Extraction
progress "reading $extracted_spef"
progress "[read_spef_totals $extracted_spef extracted_cap extracted_res] extracted nets"

# Platform placement estimate
progress "placement estimate, platform RC"
progress "[estimate_totals -placement $output/placement_platform.spef platform_cap platform_res] nets estimated"
record_timing platform

# Global-route estimate
progress "[estimate_totals -global_routing $output/global_route.spef global_cap global_res] nets estimated from global routes"
record_timing global_route

# Probe for the clock RC
set_wire_rc -clock -resistance [dict get $platform_rc clock_r] -capacitance [expr {2 * [dict get $platform_rc clock_c]}]
progress "[estimate_totals -placement $output/placement_clock_probe.spef probe_cap probe_res] nets estimated, clock capacitance doubled"
source $platform/setRC.tcl

# Groups by the RC applied
# The estimator gives the clock RC only to the nets that it takes for clock nets, which leaves out most
# nets below the clock gates, so the groups follow what the probe moved.
set groups {signal clock_as_signal clock}
set group_labels {signal "clock, signal RC" "clock, clock RC"}
set compared {signal {} clock_as_signal {} clock {}}
set skipped 0
foreach net $nets {
    set found 1
    foreach table {extracted_cap platform_cap probe_cap global_cap routed global} {
        if {![info exists ${table}($net)]} {
            set found 0
        }
    }
    if {!$found} {
        incr skipped
        continue
    }
    set clock_rc [expr {abs($probe_cap($net) - $platform_cap($net)) > 1e-4 * $probe_cap($net)}]
    if {$clock_rc && $kind($net) ne "clock"} {
        progress "net $net, not marked as a clock net, is estimated with the clock RC"
    }
    dict lappend compared [expr {$clock_rc ? "clock" : ($kind($net) eq "clock" ? "clock_as_signal" : "signal")}] $net
}
progress "[join [lmap group $groups label $group_labels {format "%d %s" [llength [dict get $compared $group]] $label}] {, }] nets compared, $skipped left out"
set gate_driven 0
foreach net [dict get $compared clock_as_signal] {
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        incr gate_driven
    }
}
progress "$gate_driven of the clock nets with the signal RC are driven by a clock gate"

# Steiner length and pin resistance
# The placement estimate puts c and r per micron on the Steiner tree and a fixed resistor at every pin.
foreach {group c_key r_key} {signal signal_c signal_r clock_as_signal signal_c signal_r clock clock_c clock_r} {
    foreach net [dict get $compared $group] {
        set steiner($net) [expr {$platform_cap($net) / [dict get $platform_rc $c_key]}]
        set pin_res($net) [expr {$platform_res($net) - $steiner($net) * [dict get $platform_rc $r_key]}]
    }
}

# Calibrated wire RC
# Extracted totals over Steiner length, so the detour and the vias go into the per-micron values.
proc calibrate {group_nets} {
    global extracted_cap extracted_res pin_res steiner
    set cap_total [sum [lmap net $group_nets {set extracted_cap($net)}]]
    set res_total [sum [lmap net $group_nets {expr {$extracted_res($net) - $pin_res($net)}}]]
    set length_total [sum [lmap net $group_nets {set steiner($net)}]]
    return [list [format %.4g [expr {$res_total / $length_total}]] [format %.4g [expr {$cap_total / $length_total}]]]
}

set signal_rc_nets [concat [dict get $compared signal] [dict get $compared clock_as_signal]]
set long_nets {}
foreach net $signal_rc_nets {
    if {$steiner($net) >= 25} {
        lappend long_nets $net
    }
}
lassign [calibrate $signal_rc_nets] signal_r signal_c
lassign [calibrate [dict get $compared clock]] clock_r clock_c
lassign [calibrate $long_nets] long_r long_c
set calibrated [dict create signal_r $signal_r signal_c $signal_c clock_r $clock_r clock_c $clock_c]
set calibrated_long [dict create signal_r $long_r signal_c $long_c clock_r $clock_r clock_c $clock_c]
progress "calibrated on all nets with the signal RC: set_wire_rc -signal -resistance $signal_r -capacitance $signal_c"
progress "calibrated on [llength $long_nets] of them of 25 um or more: set_wire_rc -signal -resistance $long_r -capacitance $long_c"
progress "calibrated on all nets with the clock RC: set_wire_rc -clock -resistance $clock_r -capacitance $clock_c"

# Calibrated estimates
set_wire_rc -signal -resistance $signal_r -capacitance $signal_c
set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
progress "[estimate_totals -placement $output/placement_calibrated.spef calibrated_cap calibrated_res] nets estimated, calibrated RC"
record_timing calibrated
set_wire_rc -signal -resistance $long_r -capacitance $long_c
progress "[estimate_totals -placement $output/placement_calibrated_long.spef long_cap long_res] nets estimated, RC calibrated on long nets"
record_timing calibrated_long

# Clock tree stage RC
# This comes last, since a layer given to set_wire_rc -clock stays in force and adds a via stack at
# every clock pin to the later estimates.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set m5_rc [wire_rc]
progress "[estimate_totals -placement $output/placement_clock_m5.spef m5_cap m5_res] nets estimated, clock on M5"
record_timing clock_m5

# Extracted parasitics
progress "read_spef $extracted_spef"
read_spef $extracted_spef
set check_net [lindex [dict get $compared signal] 0]
set check_report [sta::redirect_string_begin; report_net -digits 5 $check_net; sta::redirect_string_end]
if {![regexp {Wire capacitance: ([0-9.]+)} $check_report -> check_cap] || abs($check_cap - $extracted_cap($check_net)) > max(0.01, 0.01 * $extracted_cap($check_net))} {
    error "rc_correlation: net $check_net times with [string trim $check_report], not its extracted $extracted_cap($check_net) fF"
}
record_timing extracted

# Worst 200 endpoints
set ranked {}
set index 0
foreach pin $endpoints {
    set slack $endpoint_slack(extracted,$index)
    if {abs($slack) < 1e6} {
        lappend ranked [list $index $slack]
    }
    incr index
}
set worst [lrange [lsort -real -index 1 $ranked] 0 199]
set worst_indices [lmap item $worst {lindex $item 0}]
foreach path [find_timing_paths -corner ss -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set name [get_full_name [$path pin]]
    set slack [expr {[$path slack] * 1e12}]
    if {![info exists ss_slack($name)] || $slack < $ss_slack($name)} {
        set ss_slack($name) $slack
    }
}
set checked 0
foreach index $worst_indices {
    set name [get_full_name [lindex $endpoints $index]]
    if {[info exists ss_slack($name)]} {
        if {abs($ss_slack($name) - $endpoint_slack(extracted,$index)) > 0.05} {
            error "rc_correlation: $name has $endpoint_slack(extracted,$index) ps over both corners but $ss_slack($name) ps at SS"
        }
        incr checked
    }
}
if {$checked < 100} {
    error "rc_correlation: only $checked of the 200 worst endpoints were checked against SS paths"
}
progress "$checked of the 200 worst endpoints checked against their SS paths"

# Per-net records
set records [open $output/rc_nets.csv w]
puts $records "net,group,pins,hpwl_um,steiner_um,global_um,routed_um,routed_vias,extracted_c_ff,platform_c_ff,global_c_ff,calibrated_c_ff,extracted_r_kohm,platform_r_kohm,global_r_kohm,calibrated_r_kohm"
foreach group $groups {
    foreach net [dict get $compared $group] {
        puts $records [join [list $net $group $pins($net) [format %.3f $hpwl($net)] [format %.3f $steiner($net)] $global($net) $routed($net) $routed_vias($net) \
            [format %.5g $extracted_cap($net)] [format %.5g $m5_cap($net)] [format %.5g $global_cap($net)] [format %.5g $calibrated_cap($net)] \
            [format %.5g $extracted_res($net)] [format %.5g $m5_res($net)] [format %.5g $global_res($net)] [format %.5g $calibrated_res($net)]] ,]
    }
}
close $records
progress "wrote $output/rc_nets.csv"

# Tables
set report [open $output/rc_correlation.txt w]
proc out {line} {
    puts $::report $line
    puts $line
}

# Capacitance and resistance
# The placement column is the clock tree stage's estimate, with the clock on M5.
proc out_header {title} {
    out ""
    out $title
    out [format "%-42s %16s %16s %16s" "" {*}$::group_labels]
}
out_header "Wire capacitance and resistance, extraction against the estimates"
foreach group $groups {
    set group_nets [dict get $compared $group]
    set x_cap [lmap net $group_nets {set extracted_cap($net)}]
    set x_res [lmap net $group_nets {set extracted_res($net)}]
    set p_cap [lmap net $group_nets {set m5_cap($net)}]
    set p_res [lmap net $group_nets {set m5_res($net)}]
    set g_cap [lmap net $group_nets {set global_cap($net)}]
    set g_res [lmap net $group_nets {set global_res($net)}]
    set k_cap [lmap net $group_nets {set calibrated_cap($net)}]
    set k_res [lmap net $group_nets {set calibrated_res($net)}]
    dict set column $group nets [llength $group_nets]
    dict set column $group x_cap [expr {[sum $x_cap] / 1000.0}]
    dict set column $group p_cap [expr {[sum $p_cap] / 1000.0}]
    dict set column $group g_cap [expr {[sum $g_cap] / 1000.0}]
    dict set column $group k_cap [expr {[sum $k_cap] / 1000.0}]
    dict set column $group xp_cap [ratio [sum $x_cap] [sum $p_cap]]
    dict set column $group xg_cap [ratio [sum $x_cap] [sum $g_cap]]
    dict set column $group xk_cap [ratio [sum $x_cap] [sum $k_cap]]
    dict set column $group xp_cap_median [median [lmap x $x_cap p $p_cap {if {$p > 0} {ratio $x $p} else continue}]]
    dict set column $group xg_cap_median [median [lmap x $x_cap g $g_cap {if {$g > 0} {ratio $x $g} else continue}]]
    dict set column $group xp_cap_r [correlation $x_cap $p_cap]
    dict set column $group xg_cap_r [correlation $x_cap $g_cap]
    dict set column $group x_res [sum $x_res]
    dict set column $group p_res [sum $p_res]
    dict set column $group g_res [sum $g_res]
    dict set column $group k_res [sum $k_res]
    dict set column $group xp_res [ratio [sum $x_res] [sum $p_res]]
    dict set column $group xg_res [ratio [sum $x_res] [sum $g_res]]
    dict set column $group xk_res [ratio [sum $x_res] [sum $k_res]]
    dict set column $group xp_res_median [median [lmap x $x_res p $p_res {if {$p > 0} {ratio $x $p} else continue}]]
    dict set column $group xg_res_median [median [lmap x $x_res g $g_res {if {$g > 0} {ratio $x $g} else continue}]]
    dict set column $group xp_res_r [correlation $x_res $p_res]
    dict set column $group xg_res_r [correlation $x_res $g_res]
}
foreach {key label digits} {
    nets "nets compared" %16d
    x_cap "C extracted (pF)" %16.2f
    p_cap "C placement estimate (pF)" %16.2f
    g_cap "C global-route estimate (pF)" %16.2f
    k_cap "C placement, calibrated (pF)" %16.2f
    xp_cap "C extracted / placement, total" %16.3f
    xp_cap_median "C extracted / placement, median net" %16.3f
    xp_cap_r "C extracted vs placement, correlation" %16.3f
    xg_cap "C extracted / global route, total" %16.3f
    xg_cap_median "C extracted / global route, median net" %16.3f
    xg_cap_r "C extracted vs global route, correlation" %16.3f
    xk_cap "C extracted / calibrated, total" %16.3f
    x_res "R extracted (kohm)" %16.1f
    p_res "R placement estimate (kohm)" %16.1f
    g_res "R global-route estimate (kohm)" %16.1f
    k_res "R placement, calibrated (kohm)" %16.1f
    xp_res "R extracted / placement, total" %16.3f
    xp_res_median "R extracted / placement, median net" %16.3f
    xp_res_r "R extracted vs placement, correlation" %16.3f
    xg_res "R extracted / global route, total" %16.3f
    xg_res_median "R extracted / global route, median net" %16.3f
    xg_res_r "R extracted vs global route, correlation" %16.3f
    xk_res "R extracted / calibrated, total" %16.3f
} {
    out [format "%-42s $digits $digits $digits" $label {*}[lmap group $groups {dict get $column $group $key}]]
}

# Lengths
out_header "Wire length, routed against Steiner tree, global route and half-perimeter (um)"
foreach group $groups {
    set group_nets [dict get $compared $group]
    dict set lengths $group routed [sum [lmap net $group_nets {set routed($net)}]]
    dict set lengths $group global [sum [lmap net $group_nets {set global($net)}]]
    dict set lengths $group steiner [sum [lmap net $group_nets {set steiner($net)}]]
    dict set lengths $group hpwl [sum [lmap net $group_nets {set hpwl($net)}]]
    dict set lengths $group vias [sum [lmap net $group_nets {set routed_vias($net)}]]
    foreach {key numerator denominator} {routed_steiner routed steiner routed_global routed global global_steiner global steiner steiner_hpwl steiner hpwl} {
        dict set lengths $group $key [ratio [dict get $lengths $group $numerator] [dict get $lengths $group $denominator]]
    }
    dict set lengths $group routed_steiner_median [median [lmap net $group_nets {if {$steiner($net) > 0} {ratio $routed($net) $steiner($net)} else continue}]]
    dict set lengths $group vias_per_um [ratio [dict get $lengths $group vias] [dict get $lengths $group routed]]
    dict set lengths $group c_per_routed [ratio [dict get $column $group x_cap] [expr {[dict get $lengths $group routed] / 1000.0}]]
    dict set lengths $group r_per_routed [ratio [dict get $column $group x_res] [dict get $lengths $group routed]]
}
foreach {key label digits} {
    routed "routed" %16.0f
    global "global route" %16.0f
    steiner "Steiner tree of the placement estimate" %16.0f
    hpwl "half-perimeter" %16.0f
    routed_steiner "routed / Steiner, total" %16.3f
    routed_steiner_median "routed / Steiner, median net" %16.3f
    routed_global "routed / global route" %16.3f
    global_steiner "global route / Steiner" %16.3f
    steiner_hpwl "Steiner / half-perimeter" %16.3f
    vias "routed vias" %16.0f
    vias_per_um "routed vias per um" %16.3f
    c_per_routed "extracted C per routed um (fF)" %16.4f
    r_per_routed "extracted R per routed um (kohm)" %16.4f
} {
    out [format "%-42s $digits $digits $digits" $label {*}[lmap group $groups {dict get $lengths $group $key}]]
}

# Signal nets by Steiner length
out ""
out "Signal nets by Steiner length"
out "x: extracted, p: placement with the platform RC, cal: calibrated on all nets, long: on long nets"
out [format "%-10s %7s %7s %8s %7s %7s %7s %7s %7s %7s %7s" "length" nets "C" "routed/" "C" "C" "C" "R" "R" "R" "C"]
out [format "%-10s %7s %7s %8s %7s %7s %7s %7s %7s %7s %7s" "(um)" "" share Steiner "x/p" "x/cal" "x/long" "x/p" "x/cal" "x/long" "x/grt"]
set bounds {0 2 5 10 25 50 100 Inf}
set signal_cap_total [sum [lmap net [dict get $compared signal] {set extracted_cap($net)}]]
foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] {
    set bin {}
    foreach net [dict get $compared signal] {
        if {$steiner($net) >= $low && $steiner($net) < $high} {
            lappend bin $net
        }
    }
    set x_cap [sum [lmap net $bin {set extracted_cap($net)}]]
    set x_res [sum [lmap net $bin {set extracted_res($net)}]]
    out [format "%-10s %7d %7.3f %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" "$low-$high" [llength $bin] [ratio $x_cap $signal_cap_total] \
        [ratio [sum [lmap net $bin {set routed($net)}]] [sum [lmap net $bin {set steiner($net)}]]] \
        [ratio $x_cap [sum [lmap net $bin {set platform_cap($net)}]]] [ratio $x_cap [sum [lmap net $bin {set calibrated_cap($net)}]]] \
        [ratio $x_cap [sum [lmap net $bin {set long_cap($net)}]]] \
        [ratio $x_res [sum [lmap net $bin {set platform_res($net)}]]] [ratio $x_res [sum [lmap net $bin {set calibrated_res($net)}]]] \
        [ratio $x_res [sum [lmap net $bin {set long_res($net)}]]] \
        [ratio $x_cap [sum [lmap net $bin {set global_cap($net)}]]]]
}

# Layer use and fitted RC
set layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set used 0.0
    foreach group $groups {
        set group_used 0.0
        foreach net [dict get $compared $group] {
            set group_used [expr {$group_used + $routed_layer($net,$layer)}]
        }
        dict set layer_use $group $layer $group_used
        set used [expr {$used + $group_used}]
    }
    if {$used > 0.001 * [sum [lmap group $groups {dict get $lengths $group routed}]]} {
        lappend layers $layer
    }
}
set fit_nets [concat {*}[dict values $compared]]
set size [llength $layers]
set cap_normal [lrepeat $size [lrepeat $size 0.0]]
set cap_right [lrepeat $size 0.0]
set res_normal [lrepeat [expr {$size + 1}] [lrepeat [expr {$size + 1}] 0.0]]
set res_right [lrepeat [expr {$size + 1}] 0.0]
foreach net $fit_nets {
    set row [lmap layer $layers {set routed_layer($net,$layer)}]
    set res_row [concat $row $routed_vias($net)]
    for {set i 0} {$i <= $size} {incr i} {
        set a [lindex $res_row $i]
        if {$a == 0} continue
        for {set j 0} {$j <= $size} {incr j} {
            lset res_normal $i $j [expr {[lindex $res_normal $i $j] + $a * [lindex $res_row $j]}]
        }
        lset res_right $i [expr {[lindex $res_right $i] + $a * $extracted_res($net)}]
        if {$i < $size} {
            for {set j 0} {$j < $size} {incr j} {
                lset cap_normal $i $j [expr {[lindex $cap_normal $i $j] + $a * [lindex $row $j]}]
            }
            lset cap_right $i [expr {[lindex $cap_right $i] + $a * $extracted_cap($net)}]
        }
    }
}
set cap_fit [least_squares $cap_normal $cap_right]
set res_fit [least_squares $res_normal $res_right]
out ""
out "Routed length by layer, and per-micron RC from the layer table and fitted to the extraction"
out "Share of each group's routed length in %; the clock columns are the clock nets with the signal and the clock RC"
out [format "%-6s %7s %7s %7s %10s %10s %10s %10s" layer signal clock clock "C table" "C fitted" "R table" "R fitted"]
out [format "%-6s %7s %7s %7s %10s %10s %10s %10s" "" "" "signal" "clock" "(fF/um)" "(fF/um)" "(kohm/um)" "(kohm/um)"]
foreach layer $layers c $cap_fit r [lrange $res_fit 0 end-1] {
    out [format "%-6s %7.1f %7.1f %7.1f %10.4f %10.4f %10.5f %10.5f" $layer \
        {*}[lmap group $groups {expr {100.0 * [dict get $layer_use $group $layer] / [dict get $lengths $group routed]}}] \
        [lindex [layer_rc $layer] 1] $c [lindex [layer_rc $layer] 0] $r]
}
out [format "%-6s %7s %7s %7s %10s %10s %10s %10.5f" via "" "" "" "" "" "" [lindex $res_fit end]]

# Wire RC values
out ""
out "Wire RC per micron of Steiner tree"
out [format "%-24s %12s %12s %12s %12s" "" platform "clock tree" calibrated "long nets"]
foreach {key label} {signal_r "signal R (kohm/um)" signal_c "signal C (fF/um)" clock_r "clock R (kohm/um)" clock_c "clock C (fF/um)"} {
    out [format "%-24s %12.5f %12.5f %12.5f %12.5f" $label [dict get $platform_rc $key] \
        [dict get [expr {[string match clock* $key] ? $m5_rc : $platform_rc}] $key] [dict get $calibrated $key] [dict get $calibrated_long $key]]
}

# Setup timing
out ""
out "Setup at SS on the routed layout, and the 200 worst endpoints under extraction"
out [format "%-34s %9s %10s %9s %9s %9s %8s %7s" parasitics "WNS (ps)" "TNS (ps)" "mean" "rms" "worst" "corr." "common"]
out [format "%-34s %9s %10s %9s %9s %9s %8s %7s" "" "" "" "diff (ps)" "diff (ps)" "diff (ps)" "" ""]
set reference [lmap index $worst_indices {set endpoint_slack(extracted,$index)}]
foreach {mode label} {
    extracted "extracted SPEF"
    platform "placement, platform RC"
    clock_m5 "placement, platform RC, clock M5"
    global_route "global route, platform layer RC"
    calibrated "placement, calibrated RC"
    calibrated_long "placement, RC of long nets"
} {
    set slacks [lmap index $worst_indices {set endpoint_slack($mode,$index)}]
    set differences [lmap estimate $slacks actual $reference {expr {$estimate - $actual}}]
    set worst_difference 0.0
    foreach difference $differences {
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
        }
    }
    set own {}
    set index 0
    foreach pin $endpoints {
        if {abs($endpoint_slack($mode,$index)) < 1e6} {
            lappend own [list $index $endpoint_slack($mode,$index)]
        }
        incr index
    }
    set own_indices [lmap item [lrange [lsort -real -index 1 $own] 0 199] {lindex $item 0}]
    set common 0
    foreach index $own_indices {
        incr common [expr {$index in $worst_indices}]
    }
    out [format "%-34s %9.1f %10.1f %9.1f %9.1f %9.1f %8.3f %7d" $label {*}$timing($mode) \
        [expr {[sum $differences] / [llength $differences]}] \
        [expr {sqrt([sum [lmap d $differences {expr {$d * $d}}]] / [llength $differences])}] \
        $worst_difference [correlation $slacks $reference] $common]
}
close $report
progress "wrote $output/rc_correlation.txt"
