#!/bin/sh
# Cells and standard-cell area of the synthesized netlist
set -eu
stat=$1
lines=$2
awk -v lines="$lines" '
  $NF == "cells" && $1 ~ /^[0-9]+$/ && !cells { cells = $1 }
  $3 ~ /^sky130_sram_2kbyte/ { macros += $1; macro_area += $1 * 683.1 * 416.54 }
  /Chip area for module/ { area = $NF }
  END {
    if (!cells || !area) { print "cell_count.sh: no statistics in " FILENAME > "/dev/stderr"; exit 1 }
    printf "LINES=%d cells=%d (without %d macros) standard_cell_area_um2=%.0f\n",
      lines, cells - macros, macros, area - macro_area
  }
' "$stat"
