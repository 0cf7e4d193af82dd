# Clock tree picture
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Colour the clock buffers, gates and nets by their level below the clock port
# Level 0 drives from the port, and levels past 7 share the last colour. Only the nets that feed
# other buffers and gates are drawn, so the leaf nets to the registers are left out.
set levels [dict create]
set nets [list [[$block findBTerm core_clk] getNet] 0]
while {[llength $nets]} {
    set nets [lassign $nets net level]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} continue
        if {[dict exists $levels [$inst getName]]} continue
        dict set levels [$inst getName] $level
        gui::highlight_inst [$inst getName] [expr {min($level, 7)}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set drives_tree 0
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        incr drives_tree [regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]
                    }
                }
                if {$drives_tree} {
                    gui::highlight_net [[$output getNet] getName] [expr {min($level, 7)}]
                }
                lappend nets [$output getNet] [expr {$level + 1}]
            }
        }
    }
}
set counts [dict create]
dict for {name level} $levels {
    dict incr counts $level
}
foreach level [lsort -integer [dict keys $counts]] {
    puts "image_clock: level $level, [dict get $counts $level] buffers and gates"
}

# Show the highlighted clock nets and cells over the cells and SRAMs
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $::env(IMAGE_PNG)
exit
