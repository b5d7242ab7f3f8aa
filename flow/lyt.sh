#!/bin/sh
# Run-time copy of the platform's KLayout technology for streaming the GDS
#
# The platform's LEF/DEF layer map has no entry for fill, so the shapes of
# USE_FILL would be streamed to layers that no deck reads as metal. The copy
# maps met1.FILL to met5.FILL onto the kit's fill datatype 28.
# Usage: flow/lyt.sh OUT.lyt
set -eu
out=$1
platform=$FLOW_HOME/platforms/sky130hd/sky130hd.lyt
mkdir -p "$(dirname "$out")"
sed "s|layer_map('areaid.analog : 81/79';|layer_map('met1.FILL : 68/28';'met2.FILL : 69/28';'met3.FILL : 70/28';'met4.FILL : 71/28';'met5.FILL : 72/28';'areaid.analog : 81/79';|" \
  "$platform" >"$out"
# The edit must have taken, once
test "$(grep -o "'met[1-5].FILL : 7*[0-9]*/28'" "$out" | wc -l)" -eq 5
