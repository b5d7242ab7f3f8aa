#!/usr/bin/env bash
# Timing ECO on a routed database: repairs and global route (flow/eco.tcl),
# then the detailed route and finish (flow/eco_route.tcl) in sessions of their own.
# Usage: RDC_ECO_DB=6_final.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   [RDC_ECO_SDC=SDC] [RDC_ECO_MARGINS="SLEW% CAP% HOLD_NS"] [RDC_ECO_BALANCE=WINDOW_NS]
#   [RDC_ECO_MACRO_SPAN=UM] [RDC_ECO_SLEW_LIMIT=NS] [RDC_ECO_SETUP=1] [RDC_ECO_MAX_WIRE=UM]
#   [RDC_ECO_ROUTE=incremental] [RDC_ECO_ANTENNAS=0]
#   flow/eco.sh THREADS LOG_DIR
#
# The detailed route can stop on a pin without an access point on a net that
# keeps wires from an earlier route (DRT-1231; the first A ECO, then routed
# incrementally, stopped so on a reset pin in the register file that the
# repairs had not touched). The wires of that pin's net are then taken off the
# globally routed database and the route starts again, up to eight times.
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "$logs" "$RDC_ECO_RESULTS" "$RDC_ECO_REPORTS"

openroad -exit -no_init -threads "$threads" -log "$logs/eco.log" "$flow/eco.tcl"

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
