#!/bin/bash
# ECO rounds until the written layout meets the stage's margins
# Usage: flow/eco_rounds.sh THREADS
#
# Each round repairs the routed layout on its extracted parasitics (flow/eco.sh), and a session of its
# own then extracts and times the database that the round wrote (flow/eco_check.tcl). The first round
# whose database meets the margins is the stage's result. A round that its own checks reject, because
# a figure got worse, hands its repaired layout to the next round all the same: in run release_build
# the first round took setup from -64.3 to -28.6 ps and hold from +6.6 to -3.2 ps. A first round that
# copies clock drivers for their loads routes only those changes, and the timing repair starts in the
# second round (flow/eco.tcl). The last round fails the stage if the margins are still not met, so no
# known miss goes on to sign-off.
set -o pipefail
threads=$1
build=$FLOW_BUILD
input=8_route
for round in $(seq 1 "$ECO_MAX_ROUNDS"); do
    output=9_${round}_eco
    echo "eco: round ${round}, ${input} to ${output}"
    ECO_ROUND=$round flow/eco.sh "$input" "$output" "$threads" "$build/logs/$output.log" || exit 1
    tail -8 "$build/reports/$output.txt"
    status=0
    ECO_OUTPUT=$output openroad -no_init -no_splash -threads "$threads" -exit flow/eco_check.tcl \
        > "$build/logs/${output}_check.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && [ "$status" -ne 2 ]; then
        tail -20 "$build/logs/${output}_check.log"
        echo "eco: the timing of ${output}.odb failed to run"
        exit 1
    fi
    grep "^eco_check:" "$build/logs/${output}_check.log" || { echo "eco: no verdict in ${output}_check.log"; exit 1; }
    if [ "$status" -eq 0 ]; then
        cp "$build/$output.odb" "$build/9_eco.odb"
        echo "eco: ${output}.odb meets the margins and goes on as 9_eco.odb"
        exit 0
    fi
    input=$output
    if grep -q "^ECO REJECTED" "$build/reports/$output.txt"; then
        # Only a round rejected after routing and extraction leaves a routed layout behind
        if ! grep -q "^ECO REJECTED: worse after the ECO" "$build/reports/$output.txt" || [ ! -f "$build/${output}_failed.odb" ]; then
            echo "eco: round ${round} was rejected before its layout was routed, and the margins are not met"
            exit 1
        fi
        input=${output}_failed
        echo "eco: round ${round} was rejected, its repaired layout goes to the next round"
    fi
done
echo "eco: the margins are not met after ${ECO_MAX_ROUNDS} rounds"
exit 1
