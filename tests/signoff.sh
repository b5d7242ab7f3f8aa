#!/usr/bin/env bash
# Sign-off of the routed A database: the signoff command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

results="${RDC_A_RESULTS:-build/flow/results/sky130hd/oruro_rdc/eco_a3}"
out=build/signoff/oruro_rdc
own=build/signoff_own
cores="${NUM_CORES:-8}"
passed=0
failed=0
mkdir -p "$own"

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
  tail -n 12 "$own/$name.log"
}

# The command's verdict; OPEN means that every miss is on the pending list.
verdict() {
  signoff run signoff/oruro_rdc.toml -D results="$results" -j "$cores" --out "$out" --record
  local status=$?
  [ $status -eq 0 ]
}

# psum port paths on the parasitics that the command extracted at ss
psum_paths() {
  local spef
  spef=$(ls "$out"/parasitics/*ss*.spef 2>/dev/null | head -n 1)
  [ -n "$spef" ] || { echo "PSUM FAIL: no ss parasitics under $out/parasitics"; return 1; }
  RDC_DB="$results/6_final.odb" RDC_SPEF="$spef" openroad -exit -no_init tests/physical/psum_paths.tcl
}

step signoff verdict
step psum psum_paths
step hold_share env RDC_DB="$results/6_final.odb" openroad -exit -no_init tests/physical/hold_share.tcl
step floorplan env RDC_CHECK_DB="$results/6_final.odb" RDC_CHECK_SETTINGS=flow/config.mk RDC_CHECK_STAGE=detailed \
  openroad -exit -no_init flow/check_floorplan.tcl
step scan tests/scan/run.sh "$results/6_final.odb" "$own/scan"
step pattern python3 tests/pattern/check_pattern.py "$own/scan/netlist.v"
step reset_x tests/reset_x/run.sh "$own/scan/netlist.v" "$own/reset_x"
step eco_count env RDC_DB="$results/6_final.odb" openroad -exit -no_init tests/physical/eco_count.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
