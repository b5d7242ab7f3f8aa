#!/usr/bin/env bash
# Sign-off of the routed steppings: the signoff command, then the project's own checks
# Usage: tests/signoff.sh LEVEL... (oruro_rdc for A, oruro_rdc_b for B)
set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow/results/sky130hd/oruro_rdc
views=build/flow/views
cores="${NUM_CORES:-8}"
passed=0
failed=0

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
  signoff run "signoff/$level.toml" -j "$cores" --out "$out" --record
}

# psum port paths on the parasitics that the command extracted at ss
psum_paths() {
  local spef
  spef=$(ls "$out"/parasitics/*ss*.spef 2>/dev/null | head -n 1)
  [ -n "$spef" ] || { echo "PSUM FAIL: no ss parasitics under $out/parasitics"; return 1; }
  RDC_DB="$results/6_final.odb" RDC_SPEF="$spef" openroad -exit -no_init tests/physical/psum_paths.tcl
}

# Slew at every clock-tree pin, each corner and mode, on the command's parasitics
clock_slew() {
  RDC_DB="$results/6_final.odb" RDC_SPEF_DIR="$out/parasitics" RDC_SDC="$sdcs" RDC_VIEWS="$views" \
    openroad -exit -no_init tests/physical/clock_slew.tcl
}

# B against A, counted on both databases
change_count() {
  RDC_DB="$flow/eco_a/6_final.odb" RDC_OUT="$own/a_instances.txt" openroad -exit -no_init tests/physical/instances.tcl &&
    RDC_DB="$results/6_final.odb" RDC_OUT="$own/b_instances.txt" openroad -exit -no_init tests/physical/instances.tcl &&
    python3 tests/physical/change_count.py "$own/a_instances.txt" "$own/b_instances.txt"
}

for level in "$@"; do
  case $level in
    oruro_rdc) results="$flow/eco_a"; sdcs="constraints/func.sdc constraints/shift.sdc" ;;
    oruro_rdc_b) results="$flow/eco_b"; sdcs="constraints/func_b.sdc constraints/shift_b.sdc" ;;
    *) echo "unknown level $level"; exit 2 ;;
  esac
  out="build/signoff/$level"
  own="build/signoff_own/$level"
  mkdir -p "$own"

  step "$level:signoff" verdict
  step "$level:psum" psum_paths
  step "$level:hold_share" env RDC_DB="$results/6_final.odb" openroad -exit -no_init tests/physical/hold_share.tcl
  step "$level:floorplan" env RDC_CHECK_DB="$results/6_final.odb" RDC_CHECK_SETTINGS=flow/config.mk RDC_CHECK_STAGE=detailed \
    openroad -exit -no_init flow/check_floorplan.tcl
  step "$level:clock_slew" clock_slew
  step "$level:scan" tests/scan/run.sh "$results/6_final.odb" "$own/scan"
  step "$level:pattern" python3 tests/pattern/check_pattern.py "$own/scan/netlist.v"
  step "$level:reset_x" tests/reset_x/run.sh "$own/scan/netlist.v" "$own/reset_x"
  if [ "$level" = oruro_rdc ]; then
    step "$level:eco_count" env RDC_DB="$results/6_final.odb" RDC_VIEWS="$views" openroad -exit -no_init -threads "${THREADS:-8}" tests/physical/eco_count.tcl
  else
    step "$level:change_count" change_count
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
