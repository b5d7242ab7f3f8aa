#!/usr/bin/env bash
# Four-state reset simulation of a gate netlist in Icarus: run.sh NETLIST.v [WORKDIR]
set -euo pipefail
netlist="$1"
work="${2:-build/reset_x}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
here="$(dirname "$0")"

[ -f "$netlist" ] || { echo "RESET-X FAIL: netlist $netlist not found"; exit 1; }
mkdir -p "$work"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 -o "$work/reset_x.vvp" -s reset_x_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$here/../models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$netlist" "$here/reset_x_tb.v" \
  2> "$work/compile.log" || { cat "$work/compile.log"; echo "RESET-X FAIL: compile"; exit 1; }

vvp -n "$work/reset_x.vvp" | tee "$work/sim.log"
grep -q "^RESET-X PASS" "$work/sim.log"
