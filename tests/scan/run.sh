#!/usr/bin/env bash
# Scan flush of a stitched gate netlist in Icarus: run.sh NETLIST.v|DATABASE.odb [WORKDIR]
set -euo pipefail
netlist="$1"
work="${2:-build/scan}"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
here="$(dirname "$0")"

[ -f "$netlist" ] || { echo "SCAN FAIL: netlist $netlist not found"; exit 1; }
mkdir -p "$work"

# a database is written out as a netlist first
if [[ "$netlist" == *.odb ]]; then
  echo "read_db $netlist; write_verilog $work/netlist.v" > "$work/write_netlist.tcl"
  openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { cat "$work/write_netlist.log"; echo "SCAN FAIL: netlist not written"; exit 1; }
  netlist="$work/netlist.v"
fi
flops=$(grep -cE '^\s*sky130_fd_sc_hd__s(dfxtp|dfrtp|dfstp|dfbbp|edfxtp|dfrbp|dfxbp|dfrtn)_[0-9]+ ' "$netlist" || true)
[ "$flops" -gt 0 ] || { echo "SCAN FAIL: no scan flops in $netlist"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 -o "$work/scan.vvp" -s scan_flush_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$here/../models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$netlist" "$here/scan_flush_tb.v" \
  2> "$work/compile.log" || { cat "$work/compile.log"; echo "SCAN FAIL: compile"; exit 1; }

vvp -n "$work/scan.vvp" +flops="$flops" | tee "$work/sim.log"
grep -q "^SCAN PASS" "$work/sim.log"
