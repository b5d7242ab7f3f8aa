#!/usr/bin/env bash
# Timing ECO on a routed database in passes: repair, incremental route,
# extraction and check, until the check finds no miss.
# Usage: RDC_ECO_DB=START.odb RDC_ECO_NAME=NAME RDC_ECO_REPAIR_SDC=SDC RDC_ECO_CHECK_SDC="FUNC.sdc SHIFT.sdc" RDC_VIEWS=DIR
#   [RDC_ECO_MARGINS="SLEW% CAP% HOLD_NS"] [RDC_ECO_MAX_WIRE=UM] [RDC_ECO_CLOCK=1] [RDC_ECO_SETUP=1]
#   [RDC_ECO_PASSES=N] [RDC_ECO_FIRST_PASS=K] flow/eco_loop.sh THREADS WORK_DIR
#
# Pass k reads pass k-1's routed database (the first reads RDC_ECO_DB) and
# writes results/NAME_pK; changes are always counted against RDC_ECO_DB.
# RDC_ECO_REPAIR_SDC drives the repairs (test controls freed, so one repair
# covers both modes), and the pass is checked against each mode's SDC in
# RDC_ECO_CHECK_SDC.
#
# Stopping rule: the loop ends after the first pass whose check finds no
# miss (setup, hold, transition, capacitance, port skew, router violations,
# antennas),
# or after a pass that leaves no fewer misses than the pass before, or after
# RDC_ECO_PASSES passes (4 unless set). Clock nets over the clock-path limit
# are printed but not counted, since no pass rebuilds the tree; make signoff's
# clock-tree check judges them. The pass
# with the fewest misses becomes results/NAME. Misses left there are printed
# and do not stop make: sign-off judges that database.
#
# RDC_ECO_FIRST_PASS=K restarts a loop that stopped during pass K: passes 1 to
# K-1 are taken from their results as they stand, checked again by the present
# check, and counted and judged as if they had just run. With RDC_ECO_RESUME=1 as well, pass K
# itself goes on from where it stopped: its repairs and guides are kept once
# they are complete, and the detailed route starts from its latest checkpoint
# (flow/eco_detail.tcl); otherwise pass K runs again from the start.
set -euo pipefail
threads="$1"
work="$(cd "$2" && pwd)"
flow="$(cd "$(dirname "$0")" && pwd)"
name="$RDC_ECO_NAME"
passes="${RDC_ECO_PASSES:-4}"
read -r -a sdcs <<< "$RDC_ECO_CHECK_SDC"
root="$(cd "$flow/.." && pwd)"
results_root="$work/results/sky130hd/oruro_rdc"
reports_root="$work/reports/sky130hd/oruro_rdc"
logs_root="$work/logs/sky130hd/oruro_rdc"
summary="$reports_root/$name/eco_loop.txt"
mkdir -p "$reports_root/$name"
: > "$summary"

# Misses of a finished pass, from its check and route reports
count_misses() {
  local variant="$1"
  local reports="$reports_root/$variant"
  local logs="$logs_root/$variant"
  local check="$reports/check.txt"
  [ -f "$check" ] || { echo "ECO check of $variant: no check report" >&2; exit 1; }
  [ "$(wc -l < "$check")" -eq "${#sdcs[@]}" ] || { echo "ECO check of $variant wrote no line for some mode" >&2; exit 1; }
  [ -f "$reports/eco_route_drc.rpt" ] || { echo "ECO check of $variant: no router report" >&2; exit 1; }
  local router final_antennas
  router=$(grep -c "violation type:" "$reports/eco_route_drc.rpt" || true)
  final_antennas=$(sed -n 's/.*Antennas after the route: \([0-9]*\) nets over the ratio.*/\1/p' "$logs"/eco_route_*.log | tail -n 1)
  [ -n "$final_antennas" ] || { echo "ECO check of $variant: no antenna count in its route log" >&2; exit 1; }
  misses=$(awk -v router="$router" -v antennas="$final_antennas" '
    { for (i = 2; i <= NF; i += 2) if ($i ~ /_misses$/ && $i != "clock_misses") total += $(i + 1) }
    END { print total + router + antennas }' "$check")
  {
    echo "pass ${variant##*_p}: $misses misses (router $router, antennas $final_antennas)"
    sed 's/^/  /' "$check"
    tail -n 1 "$reports/eco_changes.txt" | sed 's/^/  changes: /'
  } | tee -a "$summary"
}

# One pass: repairs, routes and the check of each mode
run_pass() {
  local resume="${1:-0}"
  if [ "$resume" -eq 1 ] && [ -f "$results/eco_guides.done" ]; then
    echo "pass $pass resumed after its repairs and guides" | tee -a "$summary"
  else
    [ "$resume" -eq 1 ] && echo "pass $pass had not finished its repairs and guides; it runs again" | tee -a "$summary"
    resume=0
    rm -rf "$results" "$reports" "$logs"
    mkdir -p "$results" "$reports" "$logs"

    # Repairs and incremental global route
    start_state=()
    [ "$pass" -gt 1 ] && start_state=(RDC_ECO_START="$results_root/${name}_p1/eco_start.tcl")
    env "${start_state[@]}" RDC_ECO_DB="$start_db" RDC_ECO_RESULTS="$results" RDC_ECO_REPORTS="$reports" \
      RDC_ECO_SDC="$root/$RDC_ECO_REPAIR_SDC" RDC_ECO_ROUTE=incremental \
      openroad -exit -no_init -threads "$threads" -log "$logs/eco.log" "$flow/eco.tcl"

    # Fresh guides for the nets that the repairs left over the limit
    RDC_ECO_RESULTS="$results" RDC_RENET_LIST="$reports/eco_renet.txt" \
      openroad -exit -no_init -threads "$threads" -log "$logs/eco_renet.log" "$flow/eco_renet.tcl"

    # Fresh guides again for the nets whose guides cross a macro (flow/eco_macro_nets.tcl)
    RDC_ECO_RESULTS="$results" RDC_RENET_LIST="$reports/eco_renet_macro.txt" \
      openroad -exit -no_init -log "$logs/eco_macro_nets.log" "$flow/eco_macro_nets.tcl"
    RDC_ECO_RESULTS="$results" RDC_RENET_LIST="$reports/eco_renet_macro.txt" \
      openroad -exit -no_init -threads "$threads" -log "$logs/eco_renet_macro.log" "$flow/eco_renet.tcl"
    RDC_ECO_RESULTS="$results" RDC_RENET_LIST="$reports/eco_macro_left.txt" \
      openroad -exit -no_init -log "$logs/eco_macro_left.log" "$flow/eco_macro_nets.tcl"
    touch "$results/eco_guides.done"
  fi

  # Detailed route, antennas, fill and the change count
  RDC_ECO_RESUME="$resume" RDC_ECO_RESULTS="$results" RDC_ECO_REPORTS="$reports" \
    "$flow/detail_route.sh" "$threads" "$logs"

  check_pass
}

# Check on extracted parasitics, each mode
check_pass() {
  mkdir -p "$reports/check"
  RDC_DB="$results/6_1_fill.odb" RDC_SPEF_DIR="$reports/check" \
    openroad -exit -no_init -log "$logs/check_extract.log" "$flow/extract.tcl"
  check="$reports/check.txt"
  : > "$check"
  for sdc in "${sdcs[@]}"; do
    RDC_DB="$results/6_1_fill.odb" RDC_SPEF_DIR="$reports/check" RDC_SDC="$root/$sdc" \
      RDC_CHECK_OUT="$check" openroad -exit -no_init -threads "$threads" -log "$logs/check_$(basename "$sdc" .sdc).log" \
      "$flow/eco_check.tcl"
  done
}

start_db="$RDC_ECO_DB"
best=""
best_misses=""
previous=""
first="${RDC_ECO_FIRST_PASS:-1}"
for pass in $(seq 1 "$passes"); do
  variant="${name}_p$pass"
  results="$results_root/$variant"
  reports="$reports_root/$variant"
  logs="$logs_root/$variant"
  if [ "$pass" -lt "$first" ]; then
    [ -f "$results/6_1_fill.odb" ] || { echo "no database of $variant to restart from" >&2; exit 1; }
    echo "pass $pass taken from its results and checked again" | tee -a "$summary"
    check_pass
  elif [ "$pass" -eq "$first" ] && [ "${RDC_ECO_RESUME:-0}" = 1 ]; then
    run_pass 1
  else
    run_pass
  fi
  count_misses "$variant"

  if [ -z "$best_misses" ] || [ "$misses" -lt "$best_misses" ]; then
    best="$variant"
    best_misses="$misses"
  fi
  [ "$misses" -eq 0 ] && break
  if [ -n "$previous" ] && [ "$misses" -ge "$previous" ]; then
    echo "pass $pass left no fewer misses than pass $((pass - 1)); the loop stops" | tee -a "$summary"
    break
  fi
  previous="$misses"
  start_db="$results/6_1_fill.odb"
done

# The chosen pass becomes the stepping's database
rm -rf "$results_root/$name"
mkdir -p "$results_root/$name"
cp "$results_root/$best/6_1_fill.odb" "$results_root/$best/6_1_fill.sdc" "$results_root/$best/eco_start.tcl" "$results_root/$name/"
cp "$reports_root/$best/eco_changes.txt" "$reports_root/$name/eco_changes.txt"
echo "$best chosen, $best_misses misses" | tee -a "$summary"
[ "$best_misses" -eq 0 ] || echo "ECO $name ended with $best_misses misses; sign-off judges its database"
