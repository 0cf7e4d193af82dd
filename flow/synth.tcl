# Synthesis
yosys -import

set build $::env(FLOW_BUILD)
set libs $::env(FLOW_LIBS)
set platform $::env(PLATFORM_DIR)
set top huambo_rbf

# Read kit cells and macros as black boxes
foreach vt {L R SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty -lib $libs/${group}_${vt}VT_SS.lib
    }
}
foreach macro $::env(MACROS) {
    read_liberty -lib $platform/lib/NLDM/$macro.lib
}

# Read the RTL
read_slang -D SYNTHESIS --keep-hierarchy --top $top -G LANES=$::env(LANES) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep register copies apart
# Copies of a select or control register that drive different parts of a wide read are equal, and
# opt_merge would fold them back into the one flop that missed setup.
setattr -set keep 1 w:*_copy %ci1 {t:$*dff*} %i

# Map to generic gates module by module
synth -top $top -booth -noabc -run :check -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Report the size of each module before flattening
tee -q -o $build/reports/1_synth_modules.txt stat -top $top

# Name each flop after its register, then flatten so that names carry the module path
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten
opt -full
techmap
setattr -set keep 1 w:*_copy %ci1 {t:$_*DFF*} %i
opt -fast -purge

# Infer fine clock gates ahead of flop mapping
# The gates' test enables are tied low here and joined to scan_en in the scan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)

# Map flops to cells with a scan twin
dfflibmap -liberty $libs/SEQ_LVT_SS.lib -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use DFFASRHQN*
opt

# Map logic for speed at the slow corner
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty -liberty $libs/${group}_${vt}_SS.lib
    }
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 5.0"
close $constraints
setundef -zero
# ABC's default script restructures with dc2, which turns the Kogge-Stone adders back into ripple
# carries (a 34-bit add maps to 889 ps instead of 462 ps at SS), so map with dch and delay-oriented nf.
abc -script "+strash;&get,-n;&st;&dch,-f;&nf,-D,$::env(ABC_DELAY_PS);&put" -constr $build/abc.constr {*}$liberty {*}$dont_use
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Check and report
check -assert -mapped
set stat_libs {}
foreach vt {L R SL} {
    lappend stat_libs -liberty $libs/SEQ_${vt}VT_SS.lib
}
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend stat_libs -liberty $libs/${group}_${vt}_SS.lib
    }
}
foreach macro $::env(MACROS) {
    lappend stat_libs -liberty $platform/lib/NLDM/$macro.lib
}
set statistics [tee -q -s result.string -o $build/reports/1_synth_stat.txt stat {*}$stat_libs]
regexp {Chip area for module [^:]*: ([0-9.]+)} $statistics -> area

# Count cells by kind and threshold voltage
proc count {pattern} {
    set found [tee -q -s result.string select -count {*}$pattern]
    regexp {(\d+) objects} $found -> number
    return $number
}
set cells [count {t:*_ASAP7_75t_*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set report [open $build/reports/1_synth_cells.txt w]
foreach {label pattern} {
    "standard cells" {t:*_ASAP7_75t_*}
    "flip-flops" {t:DFF* t:SDF*}
    "clock gates" {t:ICG*}
    "latches" {t:DHL* t:DLL*}
    "buffers and inverters" {t:BUF* t:INV* t:HB*}
    "LVT cells" {t:*_ASAP7_75t_L}
    "RVT cells" {t:*_ASAP7_75t_R}
    "SLVT cells" {t:*_ASAP7_75t_SL}
    "macros" {t:fakeram*}
} {
    puts $report [format "%-24s %8d" $label [count $pattern]]
}
set share [expr {100.0 * $slvt / $cells}]
puts $report [format "%-24s %8.1f" "SLVT share (%)" $share]
puts $report [format "%-24s %8.1f" "area with macros (um2)" $area]
close $report
log [exec cat $build/reports/1_synth_cells.txt]

# Hold the threshold voltage mix to the specification
if {$share > $::env(SLVT_MAX_PCT)} {
    error "SLVT cells are [format %.1f $share]% of the netlist, over $::env(SLVT_MAX_PCT)%"
}
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
