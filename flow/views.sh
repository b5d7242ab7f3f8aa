#!/bin/sh
# Run-time copies of the SRAM views that the flow reads
set -eu
out=$1
sram=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# The Liberty sets 0.04 ns on the address, mask and select pins, which no
# cell meets at the slow corner and which stops repair_design (RSZ-0090).
# The flow works to the SDC limit instead; sign-off keeps the kit's view.
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${sram}_TT_1p8V_25C.lib" >"$out/${sram}_TT_1p8V_25C.lib"

# The LEF has no antenna data, so check_antennas would pass nets into the
# macro that break the rule in the GDS. Give every input pin a gate area.
awk '
  /^ *PIN / { pin = $2 }
  { print }
  /DIRECTION INPUT/ && pin != "" { print "      ANTENNAGATEAREA 0.06 ;" }
' "$kit/lef/$sram.lef" >"$out/$sram.lef"

# Both edits must have taken
if grep -q 'max_transition *: *0\.04' "$out/${sram}_TT_1p8V_25C.lib"; then exit 1; fi
test "$(grep -c ANTENNAGATEAREA "$out/$sram.lef")" -eq "$(grep -c 'DIRECTION INPUT' "$out/$sram.lef")"
