# Nets of RDC_RENET_LIST move to new nets of the same name in
# RDC_ECO_RESULTS/eco_groute.odb, and the incremental global route lays their
# guides afresh, with the full corner of delay_table[1] kept out as in
# flow/eco_b_reguide.tcl (which gives the reason and the figures). A net that
# the global route does not see change keeps its old guides, and its detailed
# route then follows them. Each line of the list is "always NAME": the net
# moves. Every other net without wires whose guides cross the corner moves too
# (a net with a port stays). flow/eco_b2.sh runs it after flow/eco_b2.tcl.
# Usage: RDC_ECO_RESULTS=DIR RDC_RENET_LIST=FILE openroad -exit -no_init -threads N flow/eco_renet.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set file [open $::env(RDC_RENET_LIST)]
set lines [split [string trim [read $file]] "\n"]
close $file

read_db $results/eco_groute.odb
source $root/flow/setup.tcl
set block [ord::get_db_block]
source $root/flow/route.tcl

set corner {1600.8 1449.0 1614.6 1469.7}
foreach layer {met1 met2 met3 met4} {
  set_global_routing_region_adjustment $corner -layer $layer -adjustment 1.0
}

set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $corner { expr {round($value * $dbu)} }] x0 y0 x1 y1
proc rdc_crosses {net x0 y0 x1 y1} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
set names {}
foreach line $lines {
  set space [string first " " $line]
  set kind [string range $line 0 [expr {$space - 1}]]
  set name [string range $line [expr {$space + 1}] end]
  if {$kind ne "always"} { utl::error FLW 947 "Unparsed line: $line" }
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 951 "No net $name." }
  lappend names $name
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getBTerms]] || [$net getName] in $names} continue
  if {[rdc_crosses $net $x0 $y0 $x1 $y1]} { lappend names [$net getName] }
}
if {![llength $names]} {
  utl::info FLW 952 "No net to move."
  exit
}
pin_access
global_route -start_incremental -allow_congestion
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 951 "No net $name." }
  if {[llength [$net getBTerms]]} { utl::error FLW 950 "$name has a port; it can't move to a new net." }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set type [$net getSigType]
  set pins [$net getITerms]
  foreach pin $pins { $pin disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block ${name}_renet]
  $net setSigType $type
  foreach pin $pins { $pin connect $net }
  $net rename $name
}
utl::info FLW 949 "[llength $names] nets moved to new nets: $names"
global_route -end_incremental -allow_congestion
set crossing {}
foreach name $names {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { lappend crossing $name; break }
  }
}
utl::info FLW 948 "[llength $crossing] of them cross the corner: $crossing"

write_db $results/eco_groute.odb
