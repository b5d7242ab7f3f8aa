#!/usr/bin/env bash
# A's third pass on the routed second pass: the repairs and incremental global
# route (flow/eco_fix.tcl), then the detailed route (flow/eco_route.tcl) in
# sessions of their own, run again after DRT-1231 as flow/eco.sh does.
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   RDC_ECO_SDC=SDC [RDC_FIX_HOLD_MARGIN=NS] flow/eco_fix.sh THREADS LOG_DIR
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$logs" "$RDC_ECO_RESULTS" "$RDC_ECO_REPORTS"

openroad -exit -no_init -threads "$threads" -log "$logs/eco_fix.log" "$flow/eco_fix.tcl"

: > "$RDC_ECO_REPORTS/eco_access.txt"
for attempt in 1 2 3 4 5 6 7 8; do
  log="$logs/eco_route_$attempt.log"
  if openroad -exit -no_init -threads "$threads" -log "$log" "$flow/eco_route.tcl"; then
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
