# Macro placement into the ten slots
source [file join [file dirname [info script]] setup.tcl]

# Sample macros and table macros
set samples {}
set tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $rdc::macro_master} continue
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> index]} {
    utl::error FLW 910 "Macro $name carries no lane or role number."
  }
  if {[string match -nocase *table* $name]} {
    lappend tables [list $index $name]
  } else {
    lappend samples [list $index $name]
  }
}
set samples [lsort -integer -index 0 $samples]
set tables [lsort -integer -index 0 $tables]
if {[llength $tables] != 2 || [llength $samples] > 8 || [llength $samples] < 4} {
  utl::error FLW 911 "Expected 2 table and 4 to 8 sample macros, found [llength $tables] and [llength $samples]."
}

# Lane m goes to sample row m/2, west for even m and east for odd m. Role r
# goes to the west table slot for r = 0.
proc rdc::place_into {macros slots} {
  foreach macro $macros slot $slots {
    if {$macro eq ""} break
    set name [lindex $macro 1]
    set location [list [format %.3f [dict get $slot x]] [format %.3f [dict get $slot y]]]
    place_macro -macro_name $name -location $location -orientation [dict get $slot orient] -exact
    utl::info FLW 912 "$name at $location [dict get $slot orient], row [dict get $slot row] [dict get $slot column]"
  }
}
rdc::place_into $samples [rdc::slots_of sample]
rdc::place_into $tables [rdc::slots_of table]
foreach macro [concat $samples $tables] {
  [[ord::get_db_block] findInst [lindex $macro 1]] setPlacementStatus FIRM
}

# Tie cells were put beside their loads before the macros moved, some of
# them inside today's macro outlines. Global placement places them afresh.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Soft blockages at the channel mouths
#
# Placement packs logic into the ends of the channels, where every net that
# leaves a channel has to pass, and global routing then overflows there.
# A soft blockage keeps the first cells out while repair buffers may still
# use the space.
set mouth 30.0
set slots [rdc::slots]
lassign [rdc::core_area] core_x0 core_y0 core_x1 core_y1
for {set row 1} {$row < 5} {incr row} {
  set upper [lindex $slots [expr {2 * ($row - 1)}]]
  set lower [lindex $slots [expr {2 * $row}]]
  set y0 [expr {[dict get $lower y] + $rdc::macro_height}]
  set y1 [dict get $upper y]
  foreach column {0 1} {
    set x0 [dict get [lindex $slots [expr {2 * $row + $column}]] x]
    set x1 [expr {$x0 + $rdc::macro_width}]
    create_blockage -region [list $x0 $y0 [expr {$x0 + $mouth}] $y1] -soft
    create_blockage -region [list [expr {$x1 - $mouth}] $y0 $x1 $y1] -soft
  }
}
