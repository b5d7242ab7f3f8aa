# Signal nets whose global-route guides on met1 to met3 lie over an SRAM macro
# that none of their pins is on, in the database RDC_DB (a globally routed ECO
# database, eco_groute.odb). The macros block met1 to met3, so a detailed
# route that follows such a guide shorts with the macro.
# Usage: RDC_DB=DB openroad -exit -no_init macro_guides.tcl
read_db $::env(RDC_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {2 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  lappend macros [list $inst [expr {[$b xMin] + $inset}] [expr {[$b yMin] + $inset}] [expr {[$b xMax] - $inset}] [expr {[$b yMax] - $inset}]]
}
set nets 0
set guides 0
set by_macro [dict create]
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set own {}
  foreach iterm [$net getITerms] { lappend own [$iterm getInst] }
  set hit 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {met1 met2 met3}} continue
    set g [$guide getBox]
    foreach entry $macros {
      lassign $entry inst x0 y0 x1 y1
      if {[lsearch -exact $own $inst] >= 0} continue
      if {[$g xMax] <= $x0 || [$g xMin] >= $x1 || [$g yMax] <= $y0 || [$g yMin] >= $y1} continue
      incr guides
      if {!$hit} { dict incr by_macro [$inst getName] }
      set hit 1
    }
  }
  if {$hit} { incr nets; lappend names [$net getName] }
}
puts "MACRO_GUIDES $nets nets, $guides guides on met1 to met3 over a macro that none of their pins is on"
dict for {name count} $by_macro { puts "  $name: $count nets" }
puts "  nets: [lrange $names 0 39]"
# With RDC_LIST=FILE, every such net is written there as "always NAME", the
# form of flow/eco_renet.tcl's list.
if {[info exists ::env(RDC_LIST)]} {
  set out [open $::env(RDC_LIST) w]
  foreach name $names { puts $out "always $name" }
  close $out
}
