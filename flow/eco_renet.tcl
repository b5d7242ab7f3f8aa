# Fresh guides for the nets that flow/eco.tcl listed in eco_renet.txt: each
# moves to a new net of the same name, so that the incremental global route
# lays its guides afresh instead of keeping those of an earlier route (an
# SRAM output of an earlier A, 210 um long, kept its detour so and reached
# 448 fF). Runs in a session of its own: moving nets in the session of the
# repairs crashed the global route.
# Usage: RDC_ECO_RESULTS=DIR RDC_RENET_LIST=FILE openroad -exit -no_init -threads N flow/eco_renet.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set file [open $::env(RDC_RENET_LIST)]
set lines [split [string trim [read $file]] "\n"]
close $file
if {![llength $lines]} {
  utl::info FLW 952 "No net to move."
  exit
}
read_db $results/eco_groute.odb
source $root/flow/setup.tcl
set block [ord::get_db_block]
source $root/flow/route.tcl

set names {}
foreach line $lines {
  if {![regexp {^always (.+)$} $line -> name]} { utl::error FLW 947 "Unparsed line: $line" }
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 951 "No net $name." }
  lappend names $name
}

pin_access
global_route -start_incremental -allow_congestion
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set type [$net getSigType]
  set pins [$net getITerms]
  # A port's net moves with its port: pat_in[26] of the rebuild with the
  # clock distribution was over its capacitance limit on a detoured route.
  set ports [$net getBTerms]
  foreach pin $pins { $pin disconnect }
  foreach port $ports { $port disconnect }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block ${name}_renet]
  $net setSigType $type
  foreach pin $pins { $pin connect $net }
  foreach port $ports { $port connect $net }
  $net rename $name
}
utl::info FLW 949 "[llength $names] nets moved to new nets: $names"
global_route -end_incremental -allow_congestion
write_db $results/eco_groute.odb
