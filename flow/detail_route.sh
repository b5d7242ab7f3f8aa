#!/usr/bin/env bash
# Detailed route of an ECO (flow/eco_detail.tcl) on its globally routed database
# Usage: RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR flow/detail_route.sh THREADS LOG_DIR
#
# The route can stop on a pin without an access point on a net that keeps
# wires from an earlier route (DRT-1231). The wires of that pin's net are then
# taken off the globally routed database and the route starts again, up to
# eight times.
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"

: > "$RDC_ECO_REPORTS/eco_access.txt"
for attempt in 1 2 3 4 5 6 7 8; do
  log="$logs/eco_route_$attempt.log"
  if openroad -exit -no_init -threads "$threads" -log "$log" "$flow/eco_detail.tcl"; then
    echo "ECO detailed route ended in attempt $attempt"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO detailed route failed (attempt $attempt, $log)" >&2
    exit 1
  fi
  echo "$pin" >> "$RDC_ECO_REPORTS/eco_access.txt"
  echo "ECO detailed route stopped on DRT-1231 at $pin; its net is taken off and routed again"
  RDC_ECO_PINS="$RDC_ECO_REPORTS/eco_access.txt" openroad -exit -no_init -log "$logs/eco_unroute_$attempt.log" \
    "$flow/eco_unroute.tcl"
done
echo "ECO detailed route still stopped on DRT-1231 after 8 attempts" >&2
exit 1
