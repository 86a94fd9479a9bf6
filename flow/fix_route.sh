#!/bin/bash
# Routes the fix in detail: flow/fix_route.tcl, run again with each pin
# that the router finds without an access point (DRT-1231) added to the
# list of nets to route again, at most four times. Any other failure ends it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
log=$FLOW_DIR/logs/fix_route.log
pins=""
for attempt in 1 2 3 4; do
  if FIX_REROUTE_PINS="$pins" openroad -no_init -no_splash -exit "$root/flow/fix_route.tcl" > "$log.$attempt" 2>&1; then
    cat "$log.$attempt"
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log.$attempt" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log.$attempt"
    echo "fix routing: failed, see $log.$attempt"
    exit 1
  fi
  echo "fix routing: attempt $attempt stopped at $pin without an access point"
  pins="$pins $pin"
done
echo "fix routing: still failing after four attempts, see $log.4"
exit 1
