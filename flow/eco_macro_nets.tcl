# Signal nets of an ECO's globally routed database (eco_groute.odb) whose
# guides on met1 to met3 lie more than 2 um inside a macro that none of their
# pins is on. The macros block those layers, so a detailed route that follows
# such a guide shorts with the macro. flow/eco_loop.sh gives these nets fresh
# guides through flow/eco_renet.tcl.
# Usage: RDC_ECO_RESULTS=DIR RDC_RENET_LIST=FILE openroad -exit -no_init flow/eco_macro_nets.tcl
#
# On A's first pass on the base with the pattern chains in line, 16 nets had
# such guides after the incremental route (6 on the flow's own global route);
# with fresh guides 1 was left.
read_db $::env(RDC_ECO_RESULTS)/eco_groute.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list $inst [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
    [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}
if {![llength $macros]} { utl::error FLW 946 "No macro in the database." }
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set own [lmap iterm [$net getITerms] { $iterm getInst }]
  set hit 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {met1 met2 met3}} continue
    set box [$guide getBox]
    foreach entry $macros {
      lassign $entry inst x0 y0 x1 y1
      if {[lsearch -exact $own $inst] >= 0} continue
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      set hit 1
      break
    }
    if {$hit} break
  }
  if {$hit} { lappend names [$net getName] }
}
set out [open $::env(RDC_RENET_LIST) w]
foreach name $names { puts $out "always $name" }
close $out
utl::info FLW 945 "[llength $names] nets with guides over a macro that none of their pins is on: $names"
