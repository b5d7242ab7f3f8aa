# Ports within 130 um of each die corner, by bus and layer
set results build/flow/results/sky130hd/oruro_rdc/base
read_db $results/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reach [expr {130 * $dbu}]

proc corner_of {x y} {
  global die reach
  set west [expr {$x < [$die xMin] + $reach}]
  set east [expr {$x > [$die xMax] - $reach}]
  set north [expr {$y > [$die yMax] - $reach}]
  set south [expr {$y < [$die yMin] + $reach}]
  if {$north && $west} { return NW }
  if {$north && $east} { return NE }
  if {$south && $west} { return SW }
  if {$south && $east} { return SE }
  return ""
}

set counts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set corner [corner_of $x $y]
      if {$corner eq ""} continue
      set bus [regsub {\[\d+\]$} [$bterm getName] {}]
      dict incr counts [list $corner $bus [[$shape getTechLayer] getName]]
    }
  }
}
foreach key [lsort $counts] {}
dict for {key count} $counts {
  lassign $key corner bus layer
  puts [format "%-3s %-16s %-5s %4d" $corner $bus $layer $count]
}

# Exact pattern pin positions
foreach name {{pat_in[0]} {pat_in[63]} {pat_in[64]} {pat_in[127]} {pat_out[0]} {pat_out[63]} {smp_data[0]} {smp_data[23]} {smp_data[72]} {smp_data[95]}} {
  set bterm [$block findBTerm $name]
  set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  puts [format "%-14s %-5s x %.2f..%.2f y %.2f..%.2f" $name [[$shape getTechLayer] getName] \
    [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}] \
    [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
}
