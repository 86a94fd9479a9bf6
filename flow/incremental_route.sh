#!/bin/bash
# Detailed routing of a repaired database that keeps its wires:
# flow/incremental_route.tcl, run again with each pin that the router
# finds without an access point (DRT-1231) added to the nets to route
# again, at most four times. Any other failure ends it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
name=$ROUTE_NAME
log=$FLOW_DIR/logs/${name}_route.log
pins=""
for attempt in 1 2 3 4; do
  if ROUTE_REROUTE_PINS="$pins" openroad -no_init -no_splash -exit "$root/flow/incremental_route.tcl" > "$log.$attempt" 2>&1; then
    cat "$log.$attempt"
    if [ $attempt -gt 1 ]; then
      echo "ROUTE RETRY $name: routed at attempt $attempt, after rerouting the nets of$pins"
    fi
    exit 0
  fi
  pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log.$attempt" | head -n 1)
  if [ -z "$pin" ]; then
    tail -n 20 "$log.$attempt"
    echo "$name routing: failed, see $log.$attempt"
    exit 1
  fi
  echo "ROUTE RETRY $name: attempt $attempt stopped at $pin without an access point"
  pins="$pins $pin"
done
echo "$name routing: still failing after four attempts, see $log.4"
exit 1
