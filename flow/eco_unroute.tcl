# Take the wires off the nets of the pins listed in RDC_ECO_PINS (one
# instance/pin a line, as DRT-1231 names them) in the ECO's globally routed
# database, so that the detailed route routes them afresh (flow/detail_route.sh).
set results $::env(RDC_ECO_RESULTS)
read_db $results/eco_groute.odb
set block [ord::get_db_block]
set file [open $::env(RDC_ECO_PINS)]
set pins [split [string trim [read $file]] "\n"]
close $file
set taken 0
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 977 "No instance for $pin." }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 978 "No net on $pin." }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
    utl::info FLW 979 "Wires of [$net getName] taken off ($pin)."
  }
}
# A pin whose net has no wire left has no access point on a free net: a
# new attempt would stop on it again.
if {!$taken} { utl::error FLW 984 "No wire left to take off for [lindex $pins end]." }
write_db $results/eco_groute.odb
