#!/usr/bin/env bash
# Bad inputs for the sign-off scripts
#
# Usage: scripts/tests/run_bad_inputs.sh [CASE ...]
#
# The cases check_lef and check_liberty are not in the default list: they take the hand-off views
# of VIEW_BUILD (default build/flow), which make views writes.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/scripts/tests
fixture=$out/fixture
mkdir -p "$out"
passed=0
failed=0

# Run one script and compare its verdict and reason with the expectation
expect() {
    local label=$1 verdict=$2 reason=$3
    shift 3
    local log=$out/$label.log
    echo "== $label: expect $verdict"
    echo "   $*"
    "$@" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
    echo "   $line"
    if [[ $verdict == PASS && $status -eq 0 && $line == PASS* ]] ||
       [[ $verdict == FAIL && $status -ne 0 && $line == FAIL* ]] && grep -qE -- "$reason" "$log"; then
        echo "   as expected"
        passed=$((passed + 1))
    else
        echo "   NOT as expected (exit $status), see $log"
        failed=$((failed + 1))
    fi
}

# Make the fixtures, once a run
made=0
fixtures() {
    [[ $made -eq 1 ]] && return
    made=1
    rm -rf $fixture
    tclsh scripts/tests/make_scan_fixture.tcl $fixture || exit 1
    tclsh scripts/tests/bypass_gates.tcl $fixture/fixture.v $fixture/fixture_bypassed.v || exit 1
    tclsh scripts/tests/make_slvt.tcl $fixture/fixture.v $fixture/fixture_slvt.v || exit 1
    tclsh scripts/tests/make_fixture_activity.tcl $fixture/fixture.v $fixture/activity || exit 1
    FIXTURE=$fixture openroad -no_init -no_splash -threads 1 -exit scripts/tests/place_fixture.tcl \
        > $fixture/place.log 2>&1 || { tail -5 $fixture/place.log; exit 1; }
    printf '%s\n' 'create_clock -name core_clk -period 1000 [get_ports core_clk]' \
        'create_clock -name ring_clk -period 8000 [get_ports ring_clk]' \
        'set_case_analysis 0 [get_ports scan_en]' > $fixture/fixture_func.sdc
    sed 's/set_case_analysis 0/set_case_analysis 1/' $fixture/fixture_func.sdc > $fixture/fixture_shift.sdc
    { cat $fixture/fixture_func.sdc; echo 'set_max_transition 12 -clock_path [all_clocks]'; } > $fixture/fixture_tight.sdc
}

# The view checks need the hand-off views of a flow folder
VIEW_BUILD=${VIEW_BUILD:-build/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export MACROS=${MACROS:-fakeram_256x64 fakeram7_256x32}
views_ready() {
    if [[ ! -f $VIEW_BUILD/views/done ]]; then
        echo "== views in $VIEW_BUILD are not built: run make views first"
        failed=$((failed + 1))
        return 1
    fi
}

cases=${*:-fourstate gated_flops vt_share power_ratio power_report clock_slew clock_figures scan_shift}
for case in $cases; do
    case $case in
    fourstate)
        # A copy of the RTL in which eig_valid has no reset
        expect fourstate_good PASS . tclsh scripts/fourstate.tcl --idle-cycles 2000 --build $out/fourstate_good
        tclsh scripts/tests/remove_reset.tcl rtl $out/rtl_no_reset || exit 1
        expect fourstate_no_reset FAIL "control output was unknown" \
            tclsh scripts/fourstate.tcl --rtl $out/rtl_no_reset --idle-cycles 2000 --build $out/fourstate_no_reset
        ;;
    gated_flops)
        # The fixture with its clock gates replaced by buffers
        fixtures
        expect gated_flops_good PASS . tclsh scripts/gated_flops.tcl --netlist $fixture/fixture.v --top scan_fixture
        expect gated_flops_bypassed FAIL "behind a clock gate" \
            tclsh scripts/gated_flops.tcl --netlist $fixture/fixture_bypassed.v --top scan_fixture
        ;;
    vt_share)
        # The fixture with every cell moved to SLVT
        fixtures
        expect vt_share_good PASS . tclsh scripts/vt_share.tcl --netlist $fixture/fixture.v --top scan_fixture
        expect vt_share_slvt FAIL "SLVT is" tclsh scripts/vt_share.tcl --netlist $fixture/fixture_slvt.v --top scan_fixture
        ;;
    power_ratio)
        # An idle run that toggles like the workload
        fixtures
        expect power_ratio_good PASS . tclsh scripts/power_ratio.tcl --netlist $fixture/fixture.v --top scan_fixture \
            --sdc $fixture/fixture_func.sdc --activity $fixture/activity/good --build $out/power_good
        expect power_ratio_busy_idle FAIL "idle 100" tclsh scripts/power_ratio.tcl --netlist $fixture/fixture.v \
            --top scan_fixture --sdc $fixture/fixture_func.sdc --activity $fixture/activity/bad --build $out/power_bad
        ;;
    power_report)
        # A limits file without SRAM power, and an idle activity cut short
        fixtures
        expect power_report_good PASS . tclsh scripts/power_report.tcl --netlist $fixture/fixture.v --top scan_fixture \
            --sdc $fixture/fixture_func.sdc --activity $fixture/activity/good --build $out/report_good
        grep -v '^macro_mw' signoff/huambo_rbf.limits.toml > $fixture/no_sram.limits.toml
        expect power_report_no_sram FAIL "gives no SRAM power" tclsh scripts/power_report.tcl --netlist $fixture/fixture.v \
            --top scan_fixture --sdc $fixture/fixture_func.sdc --activity $fixture/activity/good \
            --limits $fixture/no_sram.limits.toml --build $out/report_no_sram
        rm -rf $fixture/activity/cut
        cp -r $fixture/activity/good $fixture/activity/cut
        head -c 3000 $fixture/activity/good/idle.saif > $fixture/activity/cut/idle.saif
        expect power_report_cut_activity FAIL "stopped before its figures" tclsh scripts/power_report.tcl \
            --netlist $fixture/fixture.v --top scan_fixture --sdc $fixture/fixture_func.sdc --activity $fixture/activity/cut \
            --build $out/report_cut
        ;;
    clock_slew)
        # A clock-path slew limit that the fixture's tree cannot meet
        fixtures
        expect clock_slew_good PASS . tclsh scripts/clock_slew.tcl --odb $fixture/fixture_cts.odb \
            --mode func=$fixture/fixture_func.sdc --mode shift=$fixture/fixture_shift.sdc --build $out/slew_good
        expect clock_slew_tight FAIL "pins over their limit" tclsh scripts/clock_slew.tcl --odb $fixture/fixture_cts.odb \
            --mode func=$fixture/fixture_tight.sdc --build $out/slew_tight
        ;;
    clock_figures)
        # A SPEF that is missing, and a database cut short
        fixtures
        expect clock_figures_good PASS . tclsh scripts/clock_figures.tcl --odb $fixture/fixture_cts.odb \
            --sdc $fixture/fixture_func.sdc --build $out/figures_good
        expect clock_figures_no_spef FAIL "SPEF .* does not exist" tclsh scripts/clock_figures.tcl \
            --odb $fixture/fixture_cts.odb --spef $fixture/missing.spef --sdc $fixture/fixture_func.sdc --build $out/figures_no_spef
        head -c 100000 $fixture/fixture_cts.odb > $fixture/fixture_cut.odb
        expect clock_figures_cut_odb FAIL "could not be measured" tclsh scripts/clock_figures.tcl \
            --odb $fixture/fixture_cut.odb --sdc $fixture/fixture_func.sdc --build $out/figures_cut
        ;;
    scan_shift)
        # A chain that skips a flop, a description one flop short, and unbalanced chains
        fixtures
        expect scan_shift_good PASS . tclsh scripts/scan_shift.tcl --netlist $fixture/fixture.v \
            --chains $fixture/fixture.chains --top scan_fixture --build $out/scan_good
        expect scan_shift_broken FAIL "the netlist shows it after 4 flops" tclsh scripts/scan_shift.tcl \
            --netlist $fixture/fixture_broken.v --chains $fixture/fixture.chains --top scan_fixture --build $out/scan_broken
        grep -v 'u_unit1.chain9_reg\[2\]' $fixture/fixture.chains > $fixture/fixture_short.chains
        expect scan_shift_miscounted FAIL "described as 3 flops" tclsh scripts/scan_shift.tcl \
            --netlist $fixture/fixture.v --chains $fixture/fixture_short.chains --top scan_fixture --build $out/scan_short
        expect scan_shift_unbalanced FAIL "not balanced" tclsh scripts/scan_shift.tcl --netlist $fixture/fixture_unbalanced.v \
            --chains $fixture/fixture_unbalanced.chains --top scan_fixture --build $out/scan_unbalanced
        ;;
    check_lef)
        # The final LEF abstract with a pin moved along its edge, with a pin left out, and as
        # write_abstract_lef gives it, with a strip along the north edge unobstructed
        views_ready || continue
        lef=$VIEW_BUILD/views/huambo_rbf.lef
        lef_options="--def $VIEW_BUILD/10_final.def --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef"
        expect check_lef_good PASS . tclsh scripts/check_lef.tcl --lef $lef $lef_options
        awk '/PIN eig_data\[0\]$/ {pin = 1} pin && /^ *RECT / {$3 += 1.2; $5 += 1.2; pin = 0} {print}' $lef > $out/moved.lef
        expect check_lef_moved FAIL "pin eig_data\[0\] is at" tclsh scripts/check_lef.tcl --lef $out/moved.lef $lef_options
        awk '/PIN snap_valid$/ {skip = 1} !skip {print} /END snap_valid$/ {skip = 0}' $lef > $out/missing.lef
        expect check_lef_missing FAIL "pin snap_valid of the DEF is missing from the LEF" \
            tclsh scripts/check_lef.tcl --lef $out/missing.lef $lef_options
        expect check_lef_open_strip FAIL "M9 obstructions leave" \
            tclsh scripts/check_lef.tcl --lef $VIEW_BUILD/views_work/huambo_rbf.lef $lef_options
        ;;
    check_liberty)
        # The FF model with the clock-to-output arcs of eig_valid made 10% slower, and with their load
        # slope made 1.5 times as steep about the SDC's 5 fF, which only the second point can show
        views_ready || continue
        for fault in scaled slope; do
            rm -rf $out/views_$fault
            mkdir -p $out/views_$fault
            for file in $VIEW_BUILD/views/huambo_rbf.v $VIEW_BUILD/views/huambo_rbf_*.sdc $VIEW_BUILD/views/huambo_rbf_ff_early.lib; do
                ln -s "$(realpath $file)" $out/views_$fault/
            done
        done
        tclsh scripts/tests/scale_liberty_arc.tcl $VIEW_BUILD/views/huambo_rbf_ff.lib $out/views_scaled/huambo_rbf_ff.lib \
            eig_valid 1.1 || exit 1
        tclsh scripts/tests/scale_liberty_slope.tcl $VIEW_BUILD/views/huambo_rbf_ff.lib $out/views_slope/huambo_rbf_ff.lib \
            eig_valid 5 1.5 || exit 1
        liberty_options="--spef $VIEW_BUILD/views/huambo_rbf.spef --corners ff --driver BUFx2_ASAP7_75t_R --load 20"
        expect check_liberty_good PASS . tclsh scripts/check_liberty.tcl --views $VIEW_BUILD/views \
            $liberty_options --build $out/liberty_good
        expect check_liberty_scaled FAIL "ff: the model differs by .* \(eig_valid late" tclsh scripts/check_liberty.tcl \
            --views $out/views_scaled $liberty_options --build $out/liberty_scaled
        expect check_liberty_slope FAIL "^FAIL check_liberty: ff: at the second point the model differs by .* \(eig_valid late" \
            tclsh scripts/check_liberty.tcl --views $out/views_slope $liberty_options --build $out/liberty_slope
        ;;
    *)
        echo "unknown case $case"
        failed=$((failed + 1))
        ;;
    esac
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
