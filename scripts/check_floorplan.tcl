# Floorplan and scan check
set build $::env(FLOW_BUILD)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_place.odb"}]
set failures 0
set passes 0

proc expect {condition label {detail ""}} {
    if {[uplevel 1 [list expr $condition]]} {
        incr ::passes
        puts "ok    $label"
    } else {
        incr ::failures
        puts "FAIL  $label[expr {$detail eq "" ? "" : ": $detail"}]"
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Targets of the specification and the architecture
set target_utilization 54.0
set target_aspect 1.6
set target_halo 2.0
set target_channel 5.0

# Flow settings
expect {$::env(CORE_UTIL) == $target_utilization} "flow sizes the core at $target_utilization% utilization" "CORE_UTIL is $::env(CORE_UTIL)"
expect {$::env(ASPECT) == $target_aspect} "flow sets the aspect ratio to $target_aspect" "ASPECT is $::env(ASPECT)"
expect {$::env(MACRO_HALO) >= $target_halo} "flow keeps a $target_halo um halo" "MACRO_HALO is $::env(MACRO_HALO)"
expect {$::env(CHANNEL_MIN) >= $target_channel} "flow keeps channels of $target_channel um" "CHANNEL_MIN is $::env(CHANNEL_MIN)"

# Starting utilization, from the floorplan before scan and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set dbu [$start_db getDbuPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {![string match TAPCELL* [$master getName]]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set core [$start_block getCoreArea]
set start [expr {100.0 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]
# The outline was sized at 54% when the RTL froze and is fixed since, so the working file trim of
# release 1.2 left the core at 51.1%. A fuller core than the outline was sized for is a fault.
expect {$start <= $target_utilization + 0.5} "starting utilization is at most $target_utilization%" [format "%.2f%%" $start]
odb::dbDatabase_destroy $start_db

# Placed design
puts "Reading $placed"
read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Deliberate faults, to see the check fail
if {[info exists ::env(CHECK_FAULT)]} {
    puts "Planting fault $::env(CHECK_FAULT)"
    foreach inst [$block getInsts] {
        if {[regexp {g_bank\\?\[0} [$inst getName]] && [[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            $inst setOrient R0
        }
    }
    set pin [lindex [[$block findBTerm snap_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set shift [expr {[$die xMax] - [$box xMax]}]
    set layer [$box getTechLayer]
    set moved [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$moved
}

# Outline
expect {abs($width / $height - $target_aspect) <= 0.01} "outline is $target_aspect:1, long axis west to east" [format "%.2f x %.2f um" $width $height]

# SRAM row on the north edge
set sram {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram [list [microns [[$inst getBBox] xMin]] $inst]
    }
}
set sram [lmap pair [lsort -real -index 0 $sram] {lindex $pair 1}]
expect {[llength $sram] == 9} "nine SRAMs" [llength $sram]
set expected {}
foreach bank {0 1 2 3} {
    lappend expected [list "g_bank\\\\?\\\[$bank" fakeram_256x64 R180]
}
lappend expected [list {u_status} fakeram7_256x32 MX]
foreach bank {4 5 6 7} {
    lappend expected [list "g_bank\\\\?\\\[$bank" fakeram_256x64 MX]
}
set core_top [microns [$core yMax]]
foreach inst $sram want $expected {
    if {$inst eq "" || $want eq ""} continue
    lassign $want pattern master orientation
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[regexp $pattern $name] && [[$inst getMaster] getName] eq $master} "SRAM $name is in its place in the row" "expected $pattern"
    expect {[$inst getOrient] eq $orientation} "SRAM $name is turned $orientation" [$inst getOrient]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "SRAM $name is fixed" [$inst getPlacementStatus]
    expect {abs([microns [$box yMax]] - $core_top) <= 0.05} "SRAM $name is flush with the core's top edge" [format "top %.3f, core %.3f" [microns [$box yMax]] $core_top]
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} "SRAM $name lies inside the core"
}

# Halos and channels
set blockages [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
foreach left [lrange $sram 0 end-1] right [lrange $sram 1 end] {
    set x0 [microns [[$left getBBox] xMax]]
    set x1 [microns [[$right getBBox] xMin]]
    set bottom [expr {max([microns [[$left getBBox] yMin]], [microns [[$right getBBox] yMin]])}]
    expect {$x1 - $x0 >= $target_channel} "channel east of [$left getName] is at least $target_channel um" [format "%.2f um" [expr {$x1 - $x0}]]
    set covered 0
    foreach box $blockages {
        if {[microns [$box xMin]] <= $x0 + $target_halo + 0.01 && [microns [$box xMax]] >= $x1 - $target_halo - 0.01
            && [microns [$box yMin]] <= $bottom + 0.01 && [microns [$box yMax]] >= $core_top - 0.01} {
            set covered 1
        }
    }
    expect {$covered} "channel east of [$left getName] lies under a soft blockage"
}
set rows {}
set halo [expr {round($target_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $sram {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend rows [$row getName]
        }
    }
}
expect {![llength $rows]} "no row within $target_halo um of an SRAM" "[llength $rows] rows, among them [lrange $rows 0 2]"

# Cells keep out of the halos once they are legalized; global placement leaves them where its
# density model put them, so only the rows are judged there.
set legal [expr {![string match *5_1_global* $placed]}]
puts "note  cells judged against the halos: [expr {$legal ? "yes, legal placement" : "no, global placement (rows judged above)"}]"
if {$legal} {
    set intruders {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $sram {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend intruders [$inst getName]
            }
        }
    }
    expect {![llength $intruders]} "no cell within $target_halo um of an SRAM" "[llength $intruders] cells, among them [lrange $intruders 0 2]"
}

# Pin sides
proc pin_places {pattern} {
    set places {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            foreach pin [$term getBPins] {
                set box [$pin getBBox]
                lappend places [list [$term getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
    }
    return $places
}
proc side_of {x y} {
    global width height
    set edge 0.5
    if {$x < $edge} { return west }
    if {$x > $width - $edge} { return east }
    if {$y < $edge} { return south }
    if {$y > $height - $edge} { return north }
    return inside
}
proc pins_on {pattern side condition label} {
    global width height
    set wrong {}
    set places [pin_places $pattern]
    foreach place $places {
        lassign $place name x y
        if {[side_of $x $y] ne $side || ![expr $condition]} {
            lappend wrong $name
        }
    }
    expect {[llength $places] && ![llength $wrong]} $label "[llength $wrong] of [llength $places] elsewhere, among them [lrange $wrong 0 2]"
}
set middle [expr {$width / 2.0}]
pins_on snap_* west {$y >= $height / 2.0} "snapshot pins on the northern half of the west edge"
pins_on lb_* west {$y <= $height / 2.0} "loopback pins on the southern half of the west edge"
pins_on eig_* east {abs($y - $height / 2.0) <= 0.25 * $height} "eigenvector pins centred on the east edge"
pins_on core_clk south {abs($x - $width / 2.0) <= 1.0} "core_clk at the middle of the south edge"
pins_on ring_* south {$x < $width / 2.0} "ring pins on the south edge, west of core_clk"
pins_on scan_* south {$x > $width / 2.0} "scan pins on the south edge, east of core_clk"
pins_on core_rst_n south {1} "core_rst_n on the south edge"
set eig [pin_places eig_*]
set mean [expr {[tcl::mathop::+ {*}[lmap place $eig {lindex $place 2}]] / [llength $eig]}]
expect {abs($mean - $height / 2.0) <= 2.0} "eigenvector pins are centred" [format "mean %.1f um against %.1f" $mean [expr {$height / 2.0}]]

# Routing layers
set tech [ord::get_db_tech]
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
expect {[[$tech findRoutingLayer $low] getName] eq "M2" && [[$tech findRoutingLayer $high] getName] eq "M7"} "signals route on M2 to M7" \
    "[[$tech findRoutingLayer $low] getName] to [[$tech findRoutingLayer $high] getName]"
set high_pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > 7} {
                    lappend high_pins [$term getName]
                }
            }
        }
    }
}
expect {![llength $high_pins]} "no signal pin above M7" [lrange $high_pins 0 2]

# Taps
set taps [llength [lmap inst [$block getInsts] {expr {[string match TAPCELL* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
expect {$taps > 0} "tap cells are placed" $taps

# Scan flops
# The chains are not stitched yet: every flop must be a scan flop with SE on the scan_en tree and
# SI on its own output.
set scan_en [[$block findBTerm scan_en] getNet]
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
proc from_scan_en {net} {
    return [expr {[source_net $net] eq $::scan_en}]
}
set plain {}
set loose {}
set flops 0
set enables {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC)} $name]} {
        lappend plain [$inst getName]
    } elseif {[string match SDFH* $name]} {
        incr flops
        set enable [[$inst findITerm SE] getNet]
        if {![dict exists $enables $enable]} {
            dict set enables $enable [from_scan_en $enable]
        }
        set si [source_net [[$inst findITerm SI] getNet]]
        if {![dict get $enables $enable] || $si ni [list [source_net [[$inst findITerm QN] getNet]] [source_net [[$inst findITerm D] getNet]]]} {
            lappend loose [$inst getName]
        }
    }
}
expect {$flops > 0 && ![llength $plain]} "every flop is a scan flop" "$flops scan flops, [llength $plain] others, among them [lrange $plain 0 2]"
expect {![llength $loose]} "every scan flop has SE on scan_en and SI on its own output" "[llength $loose] do not, among them [lrange $loose 0 2]"
set gates_off {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![from_scan_en [[$inst findITerm SE] getNet]]} {
        lappend gates_off [$inst getName]
    }
}
expect {![llength $gates_off]} "every clock gate has its test enable on scan_en" "[llength $gates_off] do not"

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
