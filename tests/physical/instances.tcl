# Instances with a signal pin (macros included, fill and taps not): name, cell, place and orientation
# Usage: RDC_DB=db.odb RDC_OUT=FILE openroad -exit -no_init tests/physical/instances.tcl
read_db $::env(RDC_DB)
set out [open $::env(RDC_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [$master getName] $x $y [$inst getOrient]"
  incr count
}
close $out
if {!$count} { utl::error FLW 930 "No instance read from $::env(RDC_DB)." }
utl::info FLW 931 "$count instances written."
