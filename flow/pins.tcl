# Pin placement by edge
source [file join [file dirname [info script]] setup.tcl]

proc rdc::port_bits {pattern} {
  set names [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] { $term getName }]]
  set bits [lsearch -all -inline -glob $names $pattern]
  return [lsort -command rdc::bit_order $bits]
}

proc rdc::bit_order {a b} {
  set index_a [expr {[regexp {\[(\d+)\]$} $a -> ia] ? $ia : -1}]
  set index_b [expr {[regexp {\[(\d+)\]$} $b -> ib] ? $ib : -1}]
  return [expr {$index_a - $index_b}]
}

# Pins on met2 stand on the north and south edges, on met3 on the west and
# east edges. Every location lands on a routing track of the pin's layer.
proc rdc::place_one {name edge along} {
  variable placed
  lassign [die_area] x0 y0 x1 y1
  switch $edge {
    north { set layer met2; set size {0.28 1.0}; set x [track_x $along]; set y $y1 }
    south { set layer met2; set size {0.28 1.0}; set x [track_x $along]; set y $y0 }
    west  { set layer met3; set size {1.0 0.3}; set x $x0; set y [track_y $along] }
    east  { set layer met3; set size {1.0 0.3}; set x $x1; set y [track_y $along] }
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
  dict set placed $name [list $edge $x $y]
}

proc rdc::track_x {x} {
  return [format %.3f [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]]
}

proc rdc::track_y {y} {
  return [format %.3f [expr {round(($y - 0.34) / 0.68) * 0.68 + 0.34}]]
}

# A run of pins from start, step apart (step may be negative)
proc rdc::place_run {names edge start step} {
  set along $start
  foreach name $names {
    place_one $name $edge $along
    set along [expr {$along + $step}]
  }
}

proc rdc::place_centred {names edge centre step} {
  set start [expr {$centre - ([llength $names] - 1) * $step / 2.0}]
  place_run $names $edge $start $step
}

set rdc::placed {}
lassign [rdc::core_area] core_x0 core_y0 core_x1 core_y1
set slots [rdc::slots]

# North and south: pattern bus halves over the outer margins, psum over the
# spine. Each output sits exactly below the input of the same bit, so slices
# abut.
set pattern_in [rdc::port_bits {pat_in\[*\]}]
set pattern_out [rdc::port_bits {pat_out\[*\]}]
set half [expr {[llength $pattern_in] / 2}]
rdc::place_run [lrange $pattern_in 0 [expr {$half - 1}]] north [expr {$core_x0 + 2.0}] 0.92
rdc::place_run [lrange $pattern_in $half end] north [expr {$core_x1 - 2.0}] -0.92

set west_macro [lindex $slots 0]
set east_macro [lindex $slots 1]
set spine_centre [expr {([dict get $west_macro x] + $rdc::macro_width + [dict get $east_macro x]) / 2.0}]
set psum_in [concat psum_in_valid [rdc::port_bits {psum_in_data\[*\]}]]
rdc::place_centred $psum_in north $spine_centre 1.84

foreach bit_in [concat $pattern_in $psum_in] {
  set bit_out [string map {pat_in pat_out psum_in psum_out} $bit_in]
  rdc::place_one $bit_out south [lindex [dict get $rdc::placed $bit_in] 1]
}

# West: lanes 2k and 2k+1 share sample row k, so their 24 bits enter at the
# height of that row's din0 edge, where the write data registers sit.
set sample_slots [rdc::slots_of sample]
set lanes [expr {[llength [rdc::port_bits {smp_data\[*\]}]] / 12}]
for {set row 0} {2 * $row < $lanes} {incr row} {
  set slot [lindex $sample_slots [expr {2 * $row}]]
  set bottom [dict get $slot y]
  set top [expr {$bottom + $rdc::macro_height}]
  set edge_y [expr {[dict get $slot orient] eq "MX" ? $top : $bottom}]
  set facing [expr {[dict get $slot orient] eq "MX" ? 1 : -1}]
  set bits {}
  for {set lane [expr {2 * $row}]} {$lane < min(2 * $row + 2, $lanes)} {incr lane} {
    for {set bit 0} {$bit < 12} {incr bit} { lappend bits "smp_data\[[expr {12 * $lane + $bit}]\]" }
  }
  rdc::place_centred $bits west [expr {$edge_y + $facing * 12.0}] 1.36
}
set table_slot [lindex [rdc::slots_of table] 0]
set middle [expr {[dict get $table_slot y] + $rdc::macro_height / 2.0}]
rdc::place_centred {smp_valid smp_first} west $middle 1.36

# East: AHB, clocks, resets, sequencer start and scan around the table row
set east_pins [concat hclk hresetn hsel hwrite hready \
  [rdc::port_bits {htrans\[*\]}] [rdc::port_bits {hsize\[*\]}] \
  [rdc::port_bits {haddr\[*\]}] [rdc::port_bits {hwdata\[*\]}] \
  hreadyout hresp [rdc::port_bits {hrdata\[*\]}] \
  seq_start clk_smp rst_smp_n scan_en test_mode \
  [rdc::port_bits {scan_in\[*\]}] [rdc::port_bits {scan_out\[*\]}]]
rdc::place_centred $east_pins east $middle 1.36

# Every port must have been placed above
foreach term [[ord::get_db_block] getBTerms] {
  if {![dict exists $rdc::placed [$term getName]]} {
    utl::error FLW 901 "Port [$term getName] has no edge in pins.tcl."
  }
}
utl::info FLW 902 "Placed [dict size $rdc::placed] pins."
