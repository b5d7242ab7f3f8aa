# Nets listed in RDC_RENET_LIST (one name a line) move to new nets of the same
# name in RDC_ECO_RESULTS/eco_groute.odb, and the incremental global route
# lays their guides afresh. A net whose pins are only connected again keeps
# its old guides, and its detailed route then follows them (flow/eco_b_reguide.tcl
# gives the case). flow/eco_b2.sh runs it after flow/eco_b2.tcl.
# Usage: RDC_ECO_RESULTS=DIR RDC_RENET_LIST=FILE openroad -exit -no_init -threads N flow/eco_renet.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set file [open $::env(RDC_RENET_LIST)]
set names [split [string trim [read $file]] "\n"]
close $file

read_db $results/eco_groute.odb
source $root/flow/setup.tcl
set block [ord::get_db_block]
source $root/flow/route.tcl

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
foreach name $names {
  set net [$block findNet $name]
  utl::info FLW 948 "$name: [llength [$net getGuides]] guides."
}
write_db $results/eco_groute.odb
