# Routed layout picture with the context clear's cells marked
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Show cells and SRAMs, with the wires left out so that the marks stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Mark every cell that release 1.2's routed layout does not have, and the nets it drives
# A cell is a fraction of a pixel at this scale, so each gets a ruler cross of 4 um as well.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(IMAGE_BASE)
set old [[$base getChip] getBlock]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set marked 0
foreach inst [$block getInsts] {
    if {[$old findInst [$inst getName]] ne "NULL"} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    gui::highlight_inst [$inst getName] 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            gui::highlight_net [[$term getNet] getName] 1
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    gui::add_ruler [expr {$x - 2}] $y [expr {$x + 2}] $y "" "" 0
    gui::add_ruler $x [expr {$y - 2}] $x [expr {$y + 2}] "" "" 0
    incr marked
}
puts "image: $marked added cells marked"

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $::env(IMAGE_PNG)
exit
