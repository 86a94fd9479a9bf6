#!/bin/bash
# Detailed routing of a repaired database: flow/incremental_route.tcl. With
# ROUTE_FULL=1 every signal wire is removed first and the design is routed
# again from its guides; otherwise the repaired nets are routed beside the
# kept wires, together with the kept nets whose wire ends on a router tile
# edge inside a pin away from its access point (flow/tile_edge_nets.tcl),
# the cause of every DRT-1231 stop met so far. The retry stays as a guard:
# after a stop with DRT-1231 (a pin without access point) the nets on the
# named pins lose their wires too and the route starts again, three times
# at most, and then once more with every net, each time logged with ROUTE
# RETRY. Any other failure ends it.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
log=$FLOW_DIR/logs/${ROUTE_NAME}_route.log
full=${ROUTE_FULL:-0}
stopped=""
for attempt in 1 2 3 4 5; do
  if ROUTE_ALL=$full ROUTE_STOPPED_PINS="$stopped" \
    openroad -no_init -no_splash -exit "$root/flow/incremental_route.tcl" > "$log.$attempt" 2>&1; then
    cat "$log.$attempt"
    exit 0
  fi
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log.$attempt" | tr '\n' ' ')
  if [ -z "$pins" ] || [ "$full" = 1 ]; then
    tail -n 20 "$log.$attempt"
    echo "$ROUTE_NAME routing: failed, see $log.$attempt"
    exit 1
  fi
  stopped="$stopped $pins"
  if [ "$attempt" -lt 4 ]; then
    echo "ROUTE RETRY $ROUTE_NAME: attempt $attempt stopped at $pins without an access point; routing their nets again as well"
  else
    echo "ROUTE RETRY $ROUTE_NAME: attempt $attempt stopped at $pins without an access point; routing every net again"
    full=1
  fi
done
