#!/bin/bash
# ECO round with router retries
# Usage: flow/eco.sh INPUT OUTPUT THREADS LOG
#
# The router can stop with DRT-1231 when it takes up a kept wire at a pin, although the pin's
# preferred access point is the one that the full routing used. In run clean_rebuild it stopped so on
# a scan flop's SE pin, and with that net unrouted it routed past it and stopped later on another
# flop's SI pin. Each such stop reruns the round with the named pin's net unrouted as well.
set -o pipefail
input=$1
output=$2
threads=$3
log=$4
pins=""
for attempt in 1 2 3 4 5 6 7 8; do
    echo "eco: ${output} attempt ${attempt}${pins:+, unrouting the nets at${pins}}"
    if ECO_INPUT=$input ECO_OUTPUT=$output ECO_UNROUTE_PINS="$pins" THREADS=$threads \
        openroad -no_init -no_splash -threads "$threads" -exit flow/eco.tcl > "$log" 2>&1; then
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -1)
    if [ -z "$pin" ] || [[ " $pins " == *" $pin "* ]]; then
        tail -20 "$log"
        exit 1
    fi
    echo "eco: the router stopped at ${pin} (DRT-1231), log kept as ${log}.${attempt}"
    cp "$log" "$log.$attempt"
    pins="$pins $pin"
done
echo "eco: ${output} failed after ${attempt} attempts"
tail -20 "$log"
exit 1
