#!/usr/bin/env bash
# Own checks on the final layout
#
# Usage: scripts/own_checks.sh BUILD_FOLDER [CHECK ...]
#
# A check that fails is open when signoff/pending has a row for its key (the check's name, with no
# colon), and the run then goes on. It fails when a check fails without such a row, or passes
# while its row is still there.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow=${1:?build folder of the flow}
shift
# Keep the release build's logs where the documents name them, and give another layout its own folder
case $flow in
    build/flow) out=build/scripts/final ;;
    *) out=$flow/own_checks ;;
esac
pending=signoff/pending
mkdir -p "$out"

odb=$flow/10_final.odb
netlist=$flow/10_final.v
spef=$flow/10_final.spef
func=constraints/huambo_rbf_func.sdc
shift_sdc=constraints/huambo_rbf_shift.sdc

run_check() {
    local key=$1
    shift
    local log=$out/$key.log
    echo "== $key"
    echo "   $*"
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^FIGURE ' "$log" | sed 's/^/   /'
    local line
    line=$(grep -E '^(PASS|FAIL) ' "$log" | tail -1)
    [[ -z $line ]] && line="FAIL $key: no verdict line (exit $status), see $log"
    [[ $status -ne 0 && $line == PASS* ]] && line="FAIL $key: exit $status after a PASS line, see $log"
    echo "   $line"
    local listed=0
    [[ -f $pending ]] && grep -qE "^$key[[:space:]]" "$pending" && listed=1
    if [[ $line == PASS* ]]; then
        if [[ $listed -eq 1 ]]; then
            echo "   FAIL: passes, but signoff/pending still lists $key"
            failures=$((failures + 1))
        fi
    elif [[ $listed -eq 1 ]]; then
        echo "   OPEN: listed in signoff/pending"
        open=$((open + 1))
    else
        echo "   FAIL: not listed in signoff/pending"
        failures=$((failures + 1))
    fi
}

failures=0
open=0
checks=${*:-fourstate gated_flops slvt_share power_ratio clock_slew clock_figures scan_shift}
for check in $checks; do
    case $check in
    fourstate)
        run_check fourstate tclsh scripts/fourstate.tcl --netlist "$netlist" --build $out/fourstate_build ;;
    gated_flops)
        run_check gated_flops tclsh scripts/gated_flops.tcl --odb "$odb" ;;
    slvt_share)
        run_check slvt_share tclsh scripts/vt_share.tcl --odb "$odb" ;;
    power_ratio)
        run_check power_ratio tclsh scripts/power_ratio.tcl --netlist "$netlist" --spef "$spef" --sdc $func \
            --build $out/power_ratio_build ;;
    clock_slew)
        run_check clock_slew tclsh scripts/clock_slew.tcl --odb "$odb" --spef "$spef" --corners "ss tt ff" \
            --mode func=$func --mode shift=$shift_sdc --jobs 3 --build $out/clock_slew_build ;;
    clock_figures)
        run_check clock_figures tclsh scripts/clock_figures.tcl --odb "$odb" --spef "$spef" --sdc $func \
            --build $out/clock_figures_build ;;
    scan_shift)
        run_check scan_shift tclsh scripts/scan_shift.tcl --odb "$odb" --chains "$flow/scan_chains.txt" ;;
    *)
        echo "== $check: unknown check"
        failures=$((failures + 1)) ;;
    esac
done
echo "own checks: $failures failed, $open open"
[[ $failures -eq 0 ]]
