# Cells that the context clear adds to release 1.2's routed layout, by kind
# Usage: openroad -exit eco/ctx_clear/count_cells.tcl with COUNT_BASE (release 1.2's routed database),
# COUNT_ODB (the ECO's final database) and COUNT_LIMIT (the most logic and scan cells allowed)
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(COUNT_BASE)
set base [[$base_db getChip] getBlock]
read_db $::env(COUNT_ODB)
set block [ord::get_db_block]
set limit $::env(COUNT_LIMIT)

# Sort the new cells
# The ECO's own cells carry the clear's names; the repair rounds add hold buffers (hold*), buffers of
# slew and setup repair, and the final stage adds filler cells.
set kinds {}
foreach kind {logic scan_register hold_buffer repair_buffer tie fill other} {
    dict set kinds $kind 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$base findInst $name] ne "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        set kind fill
    } elseif {[regexp {^SDF} $master] && [string match u_engine.u_context.clear_* $name]} {
        set kind scan_register
    } elseif {[string match ctx_clear_* $name]} {
        set kind logic
    } elseif {[string match hold* $name]} {
        set kind hold_buffer
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set kind repair_buffer
    } elseif {[string match TIE* $master]} {
        set kind tie
    } else {
        set kind other
        puts "count: new cell $name ($master) of no known kind"
    }
    dict incr kinds $kind
}

# Cells of release 1.2 that were removed or moved
set removed 0
set moved 0
foreach inst [$base getInsts] {
    set now [$block findInst [$inst getName]]
    if {$now eq "NULL"} {
        incr removed
    } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
        incr moved
    }
}

dict for {kind count} $kinds {
    puts "FIGURE eco_cells_$kind $count"
}
puts "FIGURE eco_cells_removed $removed"
puts "FIGURE eco_cells_moved $moved"
set own [expr {[dict get $kinds logic] + [dict get $kinds scan_register]}]
puts "FIGURE eco_logic_and_scan_cells $own"
if {$own > $limit || $removed || $moved || [dict get $kinds other]} {
    puts "FAIL count_cells: $own logic and scan cells (limit $limit), $removed removed, $moved moved, [dict get $kinds other] of no known kind"
    exit 1
}
puts "PASS count_cells: $own logic and scan cells (limit $limit), none of release 1.2 removed or moved"
