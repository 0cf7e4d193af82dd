# Routed layout picture
read_db $::env(IMAGE_ODB)

# Show cells, SRAMs and the signal layers, without the M8 and M9 mesh that would cover them
# Below about 1000 pixels across the viewer stops drawing standard cells, so the picture is that wide.
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $::env(IMAGE_PNG)
exit
