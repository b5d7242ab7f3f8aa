#!/usr/bin/env bash
# Landing checks: function, vectors, the flow scripts' procedure calls, flow through global placement, a run of the ECO check, early constraints, scan flush, pattern stages,
# the change-count check's own cases and the reset check on the synthesized and on the stitched netlist.
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/sky130hd/oruro_rdc/base
cores="${NUM_CORES:-8}"
passed=0
failed=0
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 15 "build/ci/$name.log"
}

# signoff prints SIGNOFF FAIL with exit 1; PARTIAL is the best verdict of a partial run
signoff_partial() {
  local log="$1"
  shift
  signoff run signoff/oruro_rdc.toml "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

# B's change-count check passes an unchanged list and fails on the typed bad pair
change_count_case() {
  python3 tests/physical/change_count.py tests/cases/change_count_a.txt tests/cases/change_count_a.txt || return 1
  if python3 tests/physical/change_count.py tests/cases/change_count_a.txt tests/cases/change_count_b_over.txt; then
    echo "CHANGE COUNT SELF-TEST FAIL: the bad pair passed"
    return 1
  fi
}

# Every project procedure that a flow or check script calls is defined in what that script sources: the project
# passes, and the case of a script that calls a library procedure whose definition it does not source fails on
# that call
tcl_procs_case() {
  python3 tests/flow/tcl_procs.py || return 1
  local out
  out=$(python3 tests/flow/tcl_procs.py --script tests/cases/tcl_procs_unsourced.tcl)
  local status=$?
  echo "$out"
  if [ $status -eq 0 ] || ! grep -q "^tests/cases/tcl_procs_unsourced.tcl: calls rdc::clock_port" <<< "$out"; then
    echo "TCL PROCS SELF-TEST FAIL: the bad case did not fail on its call"
    return 1
  fi
}

# The ECO pass's check script runs to its result line on the global-placement database in the four modes of A and
# B, read with parasitics of one wireless net (tests/cases/eco_check_no_wires.spef) at every corner. Its figures
# mean nothing there; the step shows that every query the script makes can run, which otherwise happens only hours
# into make eco-a. A second run reads the capacitance case below.
eco_check_run() {
  local work=build/ci/eco_check
  rm -rf "$work"
  mkdir -p "$work"
  for corner in slow typical fast; do cp tests/cases/eco_check_no_wires.spef "$work/eco_start_$corner.spef"; done
  for sdc in func shift func_b shift_b; do
    if ! RDC_DB="$results/3_3_place_gp.odb" RDC_SPEF_DIR="$work" RDC_SDC="$PWD/constraints/$sdc.sdc" \
      RDC_VIEWS=build/flow/views RDC_CHECK_OUT="$work/check.txt" \
      openroad -exit -no_init -threads "$cores" flow/eco_check.tcl > "$work/$sdc.log" 2>&1; then
      grep -v "FLW-0943" "$work/$sdc.log" | tail -n 5
      echo "ECO CHECK RUN FAIL: $sdc"
      return 1
    fi
  done
  cat "$work/check.txt"
  local lines
  lines=$(grep -cE '^(func|shift|func_b|shift_b)\.sdc setup -?[0-9.]+ hold -?[0-9.]+( [a-z]+_misses [0-9]+){7}$' "$work/check.txt")
  [ "$lines" -eq 4 ] || { echo "ECO CHECK RUN FAIL: $lines of 4 result lines"; return 1; }

  # An SRAM output over its 27.56 fF limit by less than 1 fF (tests/cases/eco_check_sram_cap.spef: 25.5 fF of wire
  # and the buffer's input) must be counted and named, as sign-off's electrical check fails it. OpenSTA's violator
  # count takes such a slack for zero.
  local cap=build/ci/eco_check_cap
  rm -rf "$cap"
  mkdir -p "$cap"
  for corner in slow typical fast; do cp tests/cases/eco_check_sram_cap.spef "$cap/eco_start_$corner.spef"; done
  if ! RDC_DB="$results/3_3_place_gp.odb" RDC_SPEF_DIR="$cap" RDC_SDC="$PWD/constraints/func.sdc" \
    RDC_VIEWS=build/flow/views RDC_CHECK_OUT="$cap/check.txt" \
    openroad -exit -no_init -threads "$cores" flow/eco_check.tcl > "$cap/func.log" 2>&1; then
    echo "ECO CHECK RUN FAIL: the SRAM capacitance case did not run"
    return 1
  fi
  if grep -q "STA-16" "$cap/func.log"; then
    grep "STA-16" "$cap/func.log"
    echo "ECO CHECK RUN FAIL: the SRAM capacitance case's parasitics were not all read"
    return 1
  fi
  grep "FLW-0925" "$cap/func.log"
  grep -qF 'FLW-0925] Capacitance at lanes[7].datapath.memory.macro/dout1[7] 28.' "$cap/func.log" || {
    echo "ECO CHECK RUN FAIL: the SRAM output 0.5 fF over its capacitance limit was not counted"
    return 1
  }
}

step function signoff_partial build/ci/function.out --only lock,design,bench,mutants,coverage -j "$cores" --out build/ci/function
step vectors python3 model/check_cases.py
step change_count change_count_case
step tcl_procs tcl_procs_case
step place make ci-place
step eco_check eco_check_run
step early signoff_partial build/ci/early.out --early "$results/3_3_place_gp.odb" --out build/ci/early
step scan tests/scan/run.sh "$results/3_3_place_gp.odb" build/ci/scan
step pattern python3 tests/pattern/check_pattern.py build/ci/scan/netlist.v
step reset_x tests/reset_x/run.sh "$results/1_2_yosys.v" build/ci/reset_x
step reset_x_scan tests/reset_x/run.sh build/ci/scan/netlist.v build/ci/reset_x_scan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
