# Scan flop swap
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/3_pdn.odb $::env(FLOW_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, so every connection carries over by name.
# SI takes the flop's own QN until the chains are stitched, so that no shared tie net pulls
# the flops together in placement.
set swapped 0
set gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        set instance_name [$inst getName]
        set scan [odb::dbInst_create $block $twin "${instance_name}_swap"]
        odb::dbInst_destroy $inst
        $scan rename $instance_name
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_en
        [$scan findITerm SI] connect [dict get $nets [expr {[dict exists $nets QN] ? "QN" : "D"}]]
        incr swapped
    } elseif {[regexp {^ICG} $name]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_en} {
            $enable disconnect
            $enable connect $scan_en
        }
        incr gates
    } elseif {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $name]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}

# Remove tie cells that drove only test enables
set ties 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr ties
        }
    }
}
check_supplies
check_constrained

set report [open $build/reports/4_scan.txt w]
puts $report [format "%-28s %8d" "flops swapped" $swapped]
puts $report [format "%-28s %8d" "clock gates on scan_en" $gates]
puts $report [format "%-28s %8d" "tie cells removed" $ties]
close $report
puts [exec cat $build/reports/4_scan.txt]

save_stage 4_scan
