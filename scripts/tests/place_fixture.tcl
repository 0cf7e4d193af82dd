# Placed scan fixture with a clock tree
#
# Usage: FIXTURE=FOLDER openroad -no_init -no_splash -threads 1 -exit scripts/tests/place_fixture.tcl

set folder $::env(FIXTURE)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# Read the kit at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_verilog $folder/fixture.v
link_design scan_fixture
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
source $platform/setRC.tcl

# Floorplan and place
initialize_floorplan -site asap7sc7p5t -utilization 30 -aspect_ratio 1 -core_space 2
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5 -skip_io
detailed_placement

# Build the clock tree
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_R -root_buf BUFx4_ASAP7_75t_R
detailed_placement
write_db $folder/fixture_cts.odb
puts "place_fixture: wrote $folder/fixture_cts.odb"
