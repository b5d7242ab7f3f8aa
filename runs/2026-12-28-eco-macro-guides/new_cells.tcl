# Cells that an ECO pass added (absent from its starting state, eco_start.tcl),
# by name prefix, and how many stand within 10 um of a macro's edge.
# Usage: RDC_DB=eco_groute.odb RDC_START=eco_start.tcl openroad -exit -no_init new_cells.tcl
read_db $::env(RDC_DB)
set block [ord::get_db_block]
proc read_start {path} { source $path; return $start }
set start [read_start $::env(RDC_START)]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {10 * $dbu}]
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] } }
set counts [dict create]
set near [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [dict exists $start [$inst getName]]} continue
  regsub {[0-9_]+$} [$inst getName] {} prefix
  regsub {_eco[0-9]*$} $prefix {} prefix
  dict incr counts $prefix
  set b [$inst getBBox]
  foreach m $macros {
    if {[$b xMax] < [$m xMin] - $reach || [$b xMin] > [$m xMax] + $reach} continue
    if {[$b yMax] < [$m yMin] - $reach || [$b yMin] > [$m yMax] + $reach} continue
    dict incr near $prefix
    break
  }
}
dict for {prefix count} $counts {
  puts [format "NEW %-24s %5d added, %4d within 10 um of a macro" $prefix $count [expr {[dict exists $near $prefix] ? [dict get $near $prefix] : 0}]]
}
