#!/bin/bash
# Context clear insert with router retries
# Usage: eco/ctx_clear/insert.sh THREADS LOG
#
# As in the release's ECO rounds (flow/eco.sh), the router can stop with DRT-1231 at a pin beside the
# changed nets whose kept wire blocks its access point. Each such stop reruns the stage with the named
# pin's net unrouted as well.
set -o pipefail
threads=$1
log=$2
pins=""
for attempt in 1 2 3 4 5 6 7 8; do
    echo "ctx_clear: attempt ${attempt}${pins:+, unrouting the nets at${pins}}"
    if ECO_UNROUTE_PINS="$pins" openroad -no_init -no_splash -threads "$threads" -exit eco/ctx_clear/insert.tcl > "$log" 2>&1; then
        exit 0
    fi
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -1)
    if [ -z "$pin" ] || [[ " $pins " == *" $pin "* ]]; then
        tail -20 "$log"
        exit 1
    fi
    echo "ctx_clear: the router stopped at ${pin} (DRT-1231), log kept as ${log}.${attempt}"
    cp "$log" "$log.$attempt"
    pins="$pins $pin"
done
echo "ctx_clear: failed after ${attempt} attempts"
exit 1
