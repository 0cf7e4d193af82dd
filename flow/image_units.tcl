# Placed picture by unit
read_db $::env(IMAGE_ODB)

# Colour each unit's registers
# Synthesis flattens the design, so only registers and clock gates keep the unit in their names.
set units {
    u_engine.u_working_file   0
    u_engine.g_lane[0]        1
    u_engine.g_lane[1]        2
    u_engine.g_lane[2]        3
    u_engine.u_rsqrt          4
    u_estimator               5
    u_input_stage             6
    u_output_stage            7
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {prefix group} $units {
        if {[string first "${prefix}." [string map {\\ ""} $name]] == 0} {
            gui::highlight_inst $name $group
            dict incr counts $prefix
            break
        }
    }
}
dict for {prefix count} $counts {
    puts "image_units: $prefix $count cells"
}

# Show cells and SRAMs without wires, grid or layers
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $::env(IMAGE_PNG)
exit
