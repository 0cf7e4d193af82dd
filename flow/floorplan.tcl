# Floorplan
source $::env(FLOW_DIR)/setup.tcl

# Read the netlist
foreach lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef] {
    read_lef $lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_verilog $build/1_synth.v
link_design huambo_rbf
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Size the outline from the synthesized area
# The core holds the cells and macros at the starting utilization. The die is the outline at the
# aspect ratio, with a margin for pin access on every side, so (aspect d - 2m)(d - 2m) = core area
# gives the die height d, which is then put on the row grid.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$::env(CORE_UTIL) / 100.0}]
set aspect $::env(ASPECT)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $margin * ($aspect + 1)}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
set row 0.270
set die_height [expr {$row * round(($die_height - 2 * $margin) / $row) + 2 * $margin}]
set die_width [expr {round(1000 * $aspect * $die_height) / 1000.0}]

# Take the frozen outline where one is given
if {$::env(DIE_SIZE) ne ""} {
    lassign $::env(DIE_SIZE) die_width die_height
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by master and bank index
# Banks 0 to 3 hold R and banks 4 to 7 hold V; the status SRAM is the only 256x32.
foreach kind {r v} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
            error "SRAM [$inst getName] has no bank index in its path"
        }
        if {($kind eq "r") == ($bank < 4)} {
            lappend found [list $bank $inst]
        }
    }
    if {[llength $found] != 4} {
        error "found [llength $found] $kind banks, expected 4"
    }
    set $kind [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set status {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        lappend status $inst
    }
}
if {[llength $status] != 1} {
    error "found [llength $status] status SRAMs, expected 1"
}

# Place the SRAMs in one row flush with the core's top edge
# R banks turn their pins east and V banks and the status SRAM west, towards the middle of the die;
# both orientations flip in Y, so clk, ce_in, we_in and addr_in end up at the bottom, near the logic.
# The space left over is shared equally by the eight channels, with R0 and V3 at the core's sides.
set placed [concat [lmap inst $r {list $inst R180}] [list [list $status MX]] [lmap inst $v {list $inst MX}]]
set widths 0.0
foreach pair $placed {
    set widths [expr {$widths + [[[lindex $pair 0] getMaster] getWidth] / double($dbu)}]
}
set channel [expr {($core_width - $widths) / 8.0}]
if {$channel < $::env(CHANNEL_MIN)} {
    error [format "channels of %.2f um are under %.1f um" $channel $::env(CHANNEL_MIN)]
}

# Flipped SRAMs have their M4 pins on the tracks when their bottom edge is 0.024 um above a
# multiple of the 0.048 um track pitch, so each is lowered by less than a pitch from the top.
set core [$block getCoreArea]
set x [expr {[$core xMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set channels {}
foreach pair $placed {
    lassign $pair inst orientation
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {0.048 * floor(($top - $height - 0.024) / 0.048) + 0.024}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %-44s %-5s at %.3f %.3f" [$inst getName] $orientation [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set x [expr {[$box xMax] / double($dbu)}]
    lappend channels $x
    set x [expr {$x + $channel}]
}
set macro_bottom [expr {[[$status getBBox] yMin] / double($dbu)}]

# Cut the rows around the SRAMs and add taps
set halo $::env(MACRO_HALO)
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Keep logic out of the channels between the SRAMs
# Soft blockages still admit the buffers that repair and the clock tree put at the SRAM pins.
foreach left [lrange $channels 0 end-1] right [lrange $placed 1 end] {
    set x0 [expr {$left + $halo}]
    set x1 [expr {[[[lindex $right 0] getBBox] xMin] / double($dbu) - $halo}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($macro_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# Check that every SRAM lies inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
            error "[$inst getName] overlaps another SRAM"
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Place the pins by interface
proc ports {pattern} {
    lmap port [get_ports $pattern] {get_full_name $port}
}
set middle [expr {$die_width / 2.0}]
set centre [expr {$die_height / 2.0}]
set clear [expr {$macro_bottom - $halo - 1.0}]
set_io_pin_constraint -pin_names [ports snap_*] \
    -region [format "left:%.2f-%.2f" $centre $clear]
set_io_pin_constraint -pin_names [ports lb_*] \
    -region [format "left:%.2f-%.2f" $margin [expr {$centre - 1.0}]]
set_io_pin_constraint -pin_names [ports eig_*] \
    -region [format "right:%.2f-%.2f" [expr {$centre - 8.0}] [expr {$centre + 8.0}]]
set_io_pin_constraint -pin_names [ports ring_*] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 30.0}] [expr {$middle - 2.0}]]
set_io_pin_constraint -pin_names [concat core_rst_n [ports scan_*]] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle + 2.0}] [expr {$middle + 30.0}]]

# Enter core_clk at the middle of the south edge
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.240} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -exclude top:*

# Route signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7

save_stage 2_floorplan

# Report
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "cell area (um2)          %10.1f" $cell_area]
puts $report [format "macro area (um2)         %10.1f" $macro_area]
puts $report [format "utilization target (%%)   %10.1f" $::env(CORE_UTIL)]
puts $report [format "core (um)                %10.3f x %.3f" $core_width $core_height]
puts $report [format "die (um)                 %10.3f x %.3f" $die_width $die_height]
puts $report [format "channel width (um)       %10.3f" $channel]
puts $report [format "taps                     %10d" [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]]
close $report
puts [exec cat $build/reports/2_floorplan.txt]
