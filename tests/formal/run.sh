#!/usr/bin/env bash
# Working file trim proof

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/formal
mkdir -p "$out"
cd "$root/tests/formal"
failed=0

# Clear the needed bit of the last lane's highest written entry in a copy of the package
python3 - "$root/rtl/huambo_schedule_pkg.sv" "$out/huambo_schedule_pkg_cleared.sv" <<'PYTHON'
import re
import sys

source = open(sys.argv[1]).read()
masks = re.findall(r"(\d+)'h([0-9a-f]+)(,?\s*// lane (\d+))", source)
width, digits, tail, lane = masks[0]
value = int(digits, 16)
entry = value.bit_length() - 1
cleared = f"{width}'h{value & ~(1 << entry):0{len(digits)}x}"
open(sys.argv[2], "w").write(source.replace(f"{width}'h{digits}{tail}", cleared + tail, 1))
print(f"formal: package copy with lane {lane} entry {entry} cleared")
PYTHON

# Run one task and compare its verdict with the expectation
run() {
    local task=$1 expected=$2
    echo "formal: task $task, expect $expected"
    local start=$SECONDS
    sby -f -d "$out/$task" working_file_trim.sby "$task" > "$out/$task.log" 2>&1
    local verdict
    verdict=$(cut -d' ' -f1 "$out/$task/status" 2>/dev/null)
    grep -E "failed assertion|successful proof|DONE" "$out/$task.log" | sed 's/^/  /'
    echo "formal: task $task gave ${verdict:-no verdict} in $((SECONDS - start)) s"
    if [[ $verdict != "$expected" ]]; then
        echo "formal: task $task NOT as expected, see $out/$task.log"
        failed=1
    fi
}

run prove PASS
run cleared_bit FAIL
run free_loads FAIL

if ((failed)); then
    echo "FAIL working file trim proof"
    exit 1
fi
echo "PASS working file trim proof"
