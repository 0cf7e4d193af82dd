# Routed layout picture with the context clear's cells marked
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Show cells, SRAMs and the signal layers, without the M8 and M9 mesh
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true

# Mark every cell that release 1.2's routed layout does not have
set base [odb::dbDatabase_create]
odb::read_db $base $::env(IMAGE_BASE)
set old [[$base getChip] getBlock]
set marked 0
foreach inst [$block getInsts] {
    if {[$old findInst [$inst getName]] ne "NULL"} continue
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    gui::highlight_inst [$inst getName] 0
    incr marked
}
puts "image: $marked added cells marked"

set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $::env(IMAGE_PNG)
exit
