#!/usr/bin/env bash
# Detailed route of an ECO (flow/eco_detail.tcl) on its globally routed database
# Usage: RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR flow/detail_route.sh THREADS LOG_DIR
#
# The route can stop on a pin without an access point on a net that keeps
# wires from an earlier route (DRT-1231). The wires of that pin's net are then
# taken off the globally routed database and the route starts again, up to
# eight times.
#
# With RDC_ECO_RESUME=1 the route goes on from its latest checkpoint
# (flow/eco_detail.tcl), and its logs are eco_route_rN.log, so that they sort
# after those of the interrupted session. Wires are taken off the globally
# routed database only, so a resumed route that stops on DRT-1231 starts
# again from the global routes.
set -euo pipefail
threads="$1"
logs="$2"
flow="$(cd "$(dirname "$0")" && pwd)"
resume="${RDC_ECO_RESUME:-0}"
prefix=""
if [ "$resume" = 1 ]; then
  prefix=r
  if [ -f "$RDC_ECO_RESULTS/6_1_fill.odb" ]; then
    echo "ECO detailed route had ended before the restart"
    exit 0
  fi
else
  : > "$RDC_ECO_REPORTS/eco_access.txt"
fi
touch "$RDC_ECO_REPORTS/eco_access.txt"
for attempt in 1 2 3 4 5 6 7 8; do
  log="$logs/eco_route_$prefix$attempt.log"
  # The console copy keeps what a crash leaves out of the -log file.
  if RDC_ECO_RESUME="$resume" openroad -exit -no_init -threads "$threads" -log "$log" "$flow/eco_detail.tcl" 2>&1 \
    | tee "$log.console"; then
    echo "ECO detailed route ended in attempt $attempt"
    exit 0
  fi
  # The antenna repair with its 30 % ratio margin can crash placing diodes
  # (signal 11 in grt::RepairAntennas::setDiodeLoc) on an SRAM address net whose
  # pin lies on the macro's edge, where the same repair without the margin
  # places them. The round then runs again from the latest checkpoint without
  # the margin, once.
  if grep -q "^Signal 11 received" "$log.console" && grep -q "FLW-0985\] Antenna round" "$log.console" \
    && [ "${RDC_ECO_ANTENNA_MARGIN:-30}" != 0 ] && [ -f "$RDC_ECO_RESULTS/eco_droute.odb" ]; then
    echo "ECO antenna repair crashed in attempt $attempt ($log); the round runs again from the latest checkpoint without the ratio margin"
    export RDC_ECO_ANTENNA_MARGIN=0
    resume=1
    prefix=a
    continue
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
  if [ -z "$pin" ]; then
    echo "ECO detailed route failed (attempt $attempt, $log)" >&2
    exit 1
  fi
  echo "$pin" >> "$RDC_ECO_REPORTS/eco_access.txt"
  resume=0
  echo "ECO detailed route stopped on DRT-1231 at $pin; its net is taken off and routed again"
  RDC_ECO_PINS="$RDC_ECO_REPORTS/eco_access.txt" openroad -exit -no_init -log "$logs/eco_unroute_$attempt.log" \
    "$flow/eco_unroute.tcl"
done
echo "ECO detailed route still stopped on DRT-1231 after 8 attempts" >&2
exit 1
