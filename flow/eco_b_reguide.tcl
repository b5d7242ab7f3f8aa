# B: new global routes, around a full macro corner, for the changed nets
# whose guides cross it
# Usage: RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR [RDC_REGUIDE_ADJUST=FRACTION]
#   openroad -exit -no_init -threads N flow/eco_b_reguide.tcl
# flow/eco_b.sh runs it between flow/eco.tcl and the detailed route
# (flow/detail_route.sh). It reads and writes eco_groute.odb in RDC_ECO_RESULTS.
#
# Why: on the signed-off A, the gcells at the north-east corner of
# delay_table[1] have every track in use: met2 at every track from 1605.63 to
# 1609.77 um across y = 1450 um (east of the macro) and met1 at every track
# from 1456.73 to 1462.51 um across x = 1603 um (north of it). The column also
# holds a VDD met4 strap whose via stacks take four met2 tracks, which the
# global router counts as free, since the stacks' pads cross no gcell edge.
# B's incremental global route (flow/eco.tcl) laid 33 vertical guides of
# changed nets across y = 1450 um between x = 1600.8 and 1621.5 um, and 15
# horizontal ones across x = 1603 um in the row above the macro, where A had
# 29 met2 and 25 met1/met3 wires. Every violation that B's detailed route left
# (3 after its first route, 5 to 21 after the clean-up rounds) lay in that
# corner (run record 2026-12-25-sram-output-net).
#
# Here the changed nets (those without wires) whose guides cross that corner
# move to new nets of the same name, so that the incremental global route
# lays their guides afresh (a net whose pins are only connected again keeps
# its old guides), with the corner's capacity on met1 to met4 cut by
# RDC_REGUIDE_ADJUST (1.0, the whole capacity, unless set). Every other net
# keeps its wires or guides. Nets with a pin in the corner still cross it.
#
# Global-route trials of this step on B's globally routed database of that
# run (34 nets moved; crossings counted on the guides of nets without wires):
#   adjustment 0.8: 13 vertical guides across y = 1450 um between x = 1600.8
#     and 1614.6 um, 5 horizontal across x = 1603 um in the row above the
#     macro; guides of the moved nets 384 gcells longer in all, 59 at most
#   adjustment 1.0: 6 and 6; 496 gcells longer in all, 57 at most
# With 1.0, A's wires that stay (7 met2 and 7 met4 across y = 1450 um; 11
# across x = 1603 um) and the new guides come to 20 and 17, under the 24 and
# 25 wires that A's route placed there.
#
# A first form of this step cut the capacity by half along every edge of every
# macro (strips of 13.8 um) and moved every net without wires: the corner then
# held 4 vertical guides, but the moved nets' guides covered 60 % more gcells
# (28,851 to 46,075) and single nets grew by up to 480 gcells (3.3 mm).
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)

read_db $results/eco_groute.odb
source $root/flow/setup.tcl
set block [ord::get_db_block]
source $root/flow/route.tcl

# The corner: gcells 232 to 233 across (x 1600.8 to 1614.6 um) and 210 to 212
# up (y 1449.0 to 1469.7 um), on the 6.9 um gcell grid
set corner {1600.8 1449.0 1614.6 1469.7}
set adjust [expr {[info exists ::env(RDC_REGUIDE_ADJUST)] ? $::env(RDC_REGUIDE_ADJUST) : 1.0}]
foreach layer {met1 met2 met3 met4} {
  set_global_routing_region_adjustment $corner -layer $layer -adjustment $adjust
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

pin_access
global_route -start_incremental -allow_congestion

set moved {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {![rdc_crosses $net $x0 $y0 $x1 $y1]} continue
  set name [$net getName]
  if {[llength [$net getBTerms]]} {
    utl::warn FLW 956 "$name crosses the corner but has a port; it keeps its guides."
    continue
  }
  set type [$net getSigType]
  set pins [$net getITerms]
  foreach pin $pins { $pin disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block ${name}_reguide]
  $net setSigType $type
  foreach pin $pins { $pin connect $net }
  $net rename $name
  lappend moved $name
}
utl::info FLW 957 "[llength $moved] changed nets across the corner moved to new nets: $moved"
global_route -end_incremental -allow_congestion

set left {}
foreach name $moved {
  if {[rdc_crosses [$block findNet $name] $x0 $y0 $x1 $y1]} { lappend left $name }
}
utl::info FLW 955 "[llength $left] of them still cross the corner: $left"
write_db $results/eco_groute.odb
