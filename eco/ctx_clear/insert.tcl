# Context clear on the routed release 1.2 layout
# Adds the clear's gates and registers as new cells in free sites, with every cell of release 1.2 left
# where it is, stitches the new registers into the shortest scan chains and routes the changed nets.
# The gates implement the patched context memory and register file of eco/ctx_clear/rtl.patch; the
# sign-off's equivalence check proves them against the synthesis of the patched RTL.
source $::env(FLOW_DIR)/setup.tcl
set base $::env(ECO_BASE)
set base_chains $::env(ECO_BASE_CHAINS)
load_stage $base $::env(FLOW_SDC)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
set before_count [llength [$block getInsts]]

# Name of one bit of a register bank, as the netlist writes it
proc bit_name {base index} {
    return "${base}\\\[${index}\\\]_reg"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the layout"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set term [[find_inst $inst_name] findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "$inst_name/$pin is missing or unconnected"
    }
    return [$term getNet]
}

proc term_xy {term} {
    lassign [$term getAvgXY] ok x y
    if {!$ok} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Find a copy of a signal with the wanted polarity near a point
# Starts from a net whose polarity is given (0 true, 1 inverted) and follows buffers and inverters.
# Returns the net of the wanted polarity whose driver is nearest to the point, or NULL.
proc signal_copy {start start_polarity wanted x y} {
    set queue [list [list $start $start_polarity]]
    set seen [dict create [$start getName] 1]
    set best NULL
    set best_distance 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        if {$polarity == $wanted} {
            set driver [net_driver $net]
            if {$driver ne "NULL"} {
                lassign [term_xy $driver] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set step 0
            } elseif {[regexp {^INV} $master]} {
                set step 1
            } else {
                continue
            }
            foreach out [[$term getInst] getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set next [$out getNet]
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend queue [list $next [expr {$polarity ^ $step}]]
            }
        }
    }
    return $best
}

# New cells, their kinds and their nets
set new_cells {}
set kinds {}
set touched {}
set serial 0

proc new_net {name} {
    set net [odb::dbNet_create $::block ctx_clear_$name]
    if {$net eq "NULL"} {
        error "net ctx_clear_$name exists"
    }
    dict set ::touched [$net getName] 1
    return $net
}

# Create a cell and connect its pins, given as pin name and net pairs
proc add_cell {master name kind pins} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} {
        error "instance $name exists"
    }
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$master has no pin $pin"
        }
        $term connect $net
        dict set ::touched [$net getName] 1
    }
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            $term connect [$::block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        }
    }
    lappend ::new_cells $inst
    dict lappend ::kinds $kind [$inst getName]
    return $inst
}

# Gate with a new output net
proc gate {master kind pins {output Y}} {
    incr ::serial
    set net [new_net n$::serial]
    add_cell $master ctx_clear_g$::serial $kind [concat $pins [list $output $net]]
    return $net
}

# A signal of the wanted polarity from a register's QN, with an inverter when no copy exists
proc register_signal {name wanted x y} {
    set start [pin_net $name QN]
    set net [signal_copy $start 1 $wanted $x $y]
    if {$net ne "NULL"} {
        return $net
    }
    set near [signal_copy $start 1 [expr {!$wanted}] $x $y]
    return [gate INVx1_ASAP7_75t_L logic [list A $near]]
}

# Move a load pin from its net to a new net
proc move_load {inst_name pin net} {
    set term [[find_inst $inst_name] findITerm $pin]
    set old [$term getNet]
    dict set ::touched [$old getName] 1
    $term disconnect
    $term connect $net
    dict set ::touched [$net getName] 1
    return $old
}

# Copy every signal wire into its net's global wire
# The incremental global route removes the wires of every net that it takes up.
proc keep_wires {} {
    set ::kept_wires {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
        set copy [odb::dbWire_create $net 1]
        $copy append $wire
        dict set ::kept_wires [$net getName] [$copy length]
    }
}

# Put the copied wires back on every net but the touched ones, and drop the copies
proc restore_wires {skip} {
    set restored 0
    set lost {}
    dict for {name entries} $::kept_wires {
        set net [$::block findNet $name]
        set copy [$net getGlobalWire]
        if {$copy eq "NULL" || [$copy length] != $entries} {
            lappend lost $name
            continue
        }
        if {![dict exists $skip $name]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            set wire [odb::dbWire_create $net]
            $wire append $copy
            $net setWireOrdered 0
            incr restored
        }
        odb::dbWire_destroy $copy
    }
    if {[llength $lost]} {
        error "[llength $lost] copies of the router's wires were lost or changed ([join [lrange $lost 0 4] {, }])"
    }
    puts "ctx_clear: wires of $restored nets restored from their copies"
}

# Cells of release 1.2 and their places
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

keep_wires
if {![grt::have_routes]} {
    error "$base holds no global routes"
}
global_route -start_incremental

# Anchors in the context memory and the ring access port
set context u_engine.u_context
set status_sram $context.u_status_sram.u_macro
set access u_ring_node.u_access
lassign [[find_inst $context.access_reg] getLocation] context_x context_y
lassign [[find_inst $access.acc_req_reg] getLocation] access_x access_y
set clock [pin_net $context.access_reg CLK]

# The core reset is the distribution register, or the reset port itself in scan mode. The gate that
# selects between them is an OA21 on the register's QN and scan_mode, whose output is the inverted
# reset (high while the core runs).
proc reset_select {} {
    set distribution [pin_net u_core_reset.distribution_reg QN]
    set scan_mode [[$::block findBTerm scan_mode] getNet]
    set found {}
    foreach entry [concat [list [list $distribution 1]] [lmap net [copies $distribution] {list $net 1}]] {
        lassign $entry net polarity
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![string match OA21x* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne "A2"} continue
            set select [[$inst findITerm A1] getNet]
            if {$select eq $scan_mode || [lsearch -exact [copies $scan_mode] $select] >= 0} {
                lappend found [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] reset selects found on the distribution register and scan_mode"
    }
    return [lindex $found 0]
}

# Nets that carry a net's value through buffers only
proc copies {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal] || ![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} continue
            foreach out [[$term getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [lsearch -exact $found [$out getNet]] < 0} {
                    lappend found [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

set reset_bar [reset_select]
set not_reset [signal_copy $reset_bar 0 0 $context_x $context_y]
set reset_far [signal_copy $reset_bar 0 0 $access_x $access_y]
set scan_enable [signal_copy [[$block findBTerm scan_en] getNet] 0 0 $context_x $context_y]
if {$scan_enable eq "NULL"} {
    error "no copy of scan_en"
}
puts "ctx_clear: clock [$clock getName], reset [$not_reset getName], scan enable [$scan_enable getName]"

# New registers, on the ungated clock of the context memory's port controls
# SDFH has only QN; each register's D is connected below.
foreach name {clear_pending clear_go clear_kill} {
    set flop [add_cell SDFHx1_ASAP7_75t_L $context.${name}_reg register [list CLK $clock SE $scan_enable]]
    set q_bar($name) [new_net ${name}_qn]
    [$flop findITerm QN] connect $q_bar($name)
}

# Decode a ring access to CTX_CLEAR (address 0x44)
foreach bit {0 1 3 4 5 7} {
    set address_bar($bit) [pin_net [bit_name $access.acc_addr $bit] QN]
}
set address_6 [register_signal [bit_name $access.acc_addr 6] 0 $access_x $access_y]
set address_2 [register_signal [bit_name $access.acc_addr 2] 0 $access_x $access_y]
set request [register_signal $access.acc_req_reg 0 $access_x $access_y]
set write_bar [pin_net $access.acc_write_reg QN]
set upper [gate AND4x1_ASAP7_75t_L logic [list A $address_bar(7) B $address_bar(5) C $address_bar(4) D $address_bar(3)]]
set lower [gate AND4x1_ASAP7_75t_L logic [list A $address_bar(1) B $address_bar(0) C $address_6 D $address_2]]
set is_clear [gate AND2x2_ASAP7_75t_L logic [list A $upper B $lower]]
set request_bar [gate NAND2x1_ASAP7_75t_L logic [list A $is_clear B $request]]
set clear_request [gate NOR2x1_ASAP7_75t_L logic [list A $request_bar B $write_bar]]

# Answer 0x44 with status ok: bit 1 of the status register stays 0 for an access to it
set status_flop [bit_name u_register_file.acc_status 1]
set status_d [pin_net $status_flop D]
set status_new [gate AND2x2_ASAP7_75t_L logic [list A $status_d B $request_bar]]
move_load $status_flop D $status_new

# Pending clear and its cycle
# The access register's D is high when the engine reads or writes a context in the next cycle.
set access_next [pin_net $context.access_reg D]
set clearing_bar [pin_net $context.clearing_reg QN]
set pending [gate INVx1_ASAP7_75t_L logic [list A $q_bar(clear_pending)]]
set access_next_bar [gate INVx1_ASAP7_75t_L logic [list A $access_next]]
set clear_next [gate AND3x1_ASAP7_75t_L logic [list A $pending B $access_next_bar C $clearing_bar]]
set go_d [gate AND2x2_ASAP7_75t_L logic [list A $clear_next B $not_reset]]
set waiting [gate AND3x1_ASAP7_75t_L logic [list A $pending B $clearing_bar C $access_next]]
set pending_d [gate OA211x2_ASAP7_75t_L logic [list A1 $clear_request A2 $waiting B $reset_far C $clearing_bar]]
[[find_inst $context.clear_pending_reg] findITerm D] connect $pending_d
[[find_inst $context.clear_go_reg] findITerm D] connect $go_d

# Open the status SRAM's clock gate for the clear's cycle
set gate_d [pin_net $context.status_gate_reg D]
set gate_new [gate OR2x2_ASAP7_75t_L logic [list A $gate_d B $clear_next]]
move_load $context.status_gate_reg D $gate_new

# Mark an update of the cleared subband whose context read came first
set go [gate INVx1_ASAP7_75t_L logic [list A $q_bar(clear_go)]]
set kill [gate INVx1_ASAP7_75t_L logic [list A $q_bar(clear_kill)]]
# The sequencer's running flag is merged into one of its copies; take the copy that the context
# memory's own access logic reads.
proc cone_registers {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set driver [net_driver $current]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                lappend queue [$term getNet]
            }
        }
    }
    return $found
}
set running_copies [lsearch -all -inline [cone_registers $access_next] u_engine.u_sequencer.g_running*]
if {[llength $running_copies] != 1} {
    error "the context memory's access logic reads [llength $running_copies] copies of the running flag"
}
puts "ctx_clear: running flag from [lindex $running_copies 0]"
set running [register_signal [lindex $running_copies 0] 0 $context_x $context_y]
set capture_bar [pin_net $context.capture_reg QN]
for {set bit 0} {$bit < 8} {incr bit} {
    set tag_bar [pin_net [bit_name u_input_stage.blk_tag $bit] QN]
    set data_bar($bit) [pin_net [bit_name $access.acc_wdata $bit] QN]
    set same($bit) [gate XNOR2x1_ASAP7_75t_L logic [list A $tag_bar B $data_bar($bit)]]
}
set same_low [gate AND4x1_ASAP7_75t_L logic [list A $same(0) B $same(1) C $same(2) D $same(3)]]
set same_high [gate AND4x1_ASAP7_75t_L logic [list A $same(4) B $same(5) C $same(6) D $same(7)]]
set hit [gate AND4x1_ASAP7_75t_L logic [list A $go B $running C $same_low D $same_high]]
set kept [gate AND2x2_ASAP7_75t_L logic [list A $kill B $capture_bar]]
set kill_d [gate OA21x2_ASAP7_75t_L logic [list A1 $hit A2 $kept B $not_reset]]
[[find_inst $context.clear_kill_reg] findITerm D] connect $kill_d

# Status SRAM port: the clear's address, select, write and zero data
for {set bit 0} {$bit < 8} {incr bit} {
    set data [register_signal [bit_name $access.acc_wdata $bit] 0 $context_x $context_y]
    set old [pin_net $status_sram "addr_in\[$bit\]"]
    set new [gate AO22x1_ASAP7_75t_L logic [list A1 $go A2 $data B1 $q_bar(clear_go) B2 $old]]
    move_load $status_sram "addr_in\[$bit\]" $new
}
set select_clear [gate NOR2x1_ASAP7_75t_L logic [list A $q_bar(clear_go) B $scan_enable]]
set select_new [gate OR2x2_ASAP7_75t_L logic [list A [pin_net $status_sram ce_in] B $select_clear]]
move_load $status_sram ce_in $select_new
set write_new [gate OR2x2_ASAP7_75t_L logic [list A [pin_net $status_sram we_in] B $go]]
move_load $status_sram we_in $write_new
set writing [register_signal $context.writing_reg 0 $context_x $context_y]
set keep_data [gate AOI21x1_ASAP7_75t_L logic [list A1 $writing A2 $kill B $go]]
foreach bit {0 1 2 3 4 5 6 8 9 10 11 12 13 14 15} {
    set old [pin_net $status_sram "wd_in\[$bit\]"]
    set new [gate AND2x2_ASAP7_75t_L logic [list A $old B $keep_data]]
    move_load $status_sram "wd_in\[$bit\]" $new
}

# Place each new cell at the centre of the pins it connects, twice, so that chains of new cells settle
foreach pass {1 2} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $clock || $net eq $scan_enable} continue
            # An input is drawn to its driver, an output to its loads
            set others [expr {[$term isOutputSignal] ? [$net getITerms] : [list [net_driver $net]]}]
            foreach other $others {
                if {$other eq "NULL" || [$other getInst] eq $inst} continue
                if {$pass == 1 && [lsearch -exact $new_cells [$other getInst]] >= 0} continue
                lassign [term_xy $other] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        } else {
            $inst setLocation $context_x $context_y
        }
        $inst setPlacementStatus PLACED
    }
}

# Stitch each new register into the chain that is shortest, next to its nearest core_clk register
# A chain passes between clocks only through its lockup latch, so the register goes in between two
# registers of the engine, which are all on core_clk.
set chains {}
set file [open $base_chains r]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        chain {
            set current [dict create header $line elements {}]
        }
        flop - lockup {
            dict lappend current elements [list [lindex $words 0] [lindex $words 1]]
        }
        end {
            lappend chains $current
        }
    }
}
close $file
proc chain_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [find_inst [string map {\[ \\\[ \] \\\]} $name]]
    }
    return $inst
}
proc flop_count {chain} {
    return [llength [lsearch -all -index 0 [dict get $chain elements] flop]]
}
foreach name {clear_pending clear_go clear_kill} {
    set flop [find_inst $context.${name}_reg]
    lassign [$flop getLocation] fx fy
    set shortest [tcl::mathfunc::min {*}[lmap chain $chains {flop_count $chain}]]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        if {[flop_count $chain] != $shortest} continue
        set elements [dict get $chain elements]
        for {set position 1} {$position < [llength $elements]} {incr position} {
            lassign [lindex $elements $position] kind next_name
            lassign [lindex $elements [expr {$position - 1}]] previous_kind previous_name
            if {$kind ne "flop" || $previous_kind ne "flop"} continue
            if {![string match u_engine.* $next_name] || ![string match u_engine.* $previous_name]} continue
            lassign [[chain_inst $next_name] getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $index $position $next_name]
            }
        }
    }
    lassign $best distance index position next_name
    set next [chain_inst $next_name]
    set scan_net [[$next findITerm SI] getNet]
    [$flop findITerm SI] connect $scan_net
    dict set touched [$scan_net getName] 1
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $q_bar($name)
    set chain [lindex $chains $index]
    dict set chain elements [linsert [dict get $chain elements] $position [list flop $context.${name}_reg]]
    lset chains $index $chain
    puts "ctx_clear: $context.${name}_reg goes into chain $index before $next_name, [format %.1f [expr {$distance / 1000.0}]] um away"
}
set file [open $build/scan_chains.txt w]
foreach chain $chains {
    puts $file [dict get $chain header]
    foreach element [dict get $chain elements] {
        puts $file [join $element " "]
    }
    puts $file end
}
close $file

# Legalize the new cells with every cell of release 1.2 locked
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Keep one site beside every new cell, because the release's ECO rounds check placement with that padding
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# Release 1.2's cells must all be where they were
set moved {}
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
        continue
    }
    lassign $entry master location orient
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved "$name changed"
    }
}
if {[llength $moved]} {
    error "[llength $moved] cells of release 1.2 changed ([join [lrange $moved 0 4] {, }])"
}

# A trial of the logic alone (ECO_ROUTE = 0) stops here, unrouted
if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
    save_stage 8_placed
    exit
}

# Route the changed nets around the kept wires
global_route -end_incremental -congestion_report_file $build/reports/8_ctx_clear_congestion.rpt

# Unroute the nets at pins that stopped the router in an earlier attempt (eco/ctx_clear/insert.sh)
# The names keep the backslashes before their brackets, so the list is split on spaces.
if {[info exists ::env(ECO_UNROUTE_PINS)]} {
    foreach pin [split [string trim $::env(ECO_UNROUTE_PINS)]] {
        set slash [string last / $pin]
        set term [[find_inst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "pin $pin to unroute is not in the design"
        }
        puts "ctx_clear: net [[$term getNet] getName] at $pin unrouted for the router"
        dict set touched [[$term getNet] getName] 1
    }
}
restore_wires $touched
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set unguided {}
foreach name [dict keys $touched] {
    if {![llength [[$block findNet $name] getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "[llength $unguided] changed nets have no guides ([join [lrange $unguided 0 4] {, }])"
}
puts "ctx_clear: [expr {[llength [$block getInsts]] - $before_count}] cells added, [dict size $touched] nets to route"
detailed_route -output_drc $build/reports/8_ctx_clear_drc.rpt -drc_report_iter_step 10 -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers} {
    error "$markers router violations left"
}
if {![design_is_routed]} {
    error "nets left unrouted"
}

# Count the added cells by kind
set report [open $build/reports/8_ctx_clear.txt w]
puts $report "cells added by the context clear"
dict for {kind names} $kinds {
    puts $report [format "%-12s %4d" $kind [llength $names]]
}
puts $report [format "%-12s %4d" total [llength $new_cells]]
close $report
puts [exec cat $build/reports/8_ctx_clear.txt]
save_stage 8_route
