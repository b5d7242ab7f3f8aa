# Registers at the north and south pins
#
# The pattern bus crosses the slice in two register stages: the first sits
# at the north end of its margin, the second at the south end (bits 63..0 in
# the west margin, 127..64 in the east). psum is registered at the top of
# the spine and leaves from the bottom. The registers are found from their
# ports and placed in rows before global placement, held FIRM while it runs
# and released afterwards. Global placement regions were tried first and
# made the placer diverge (GPL-0305).
#
# Every pattern flop stands in a column under its own pin, so that each chain
# of pin, buffers and flop crosses a cut of the margin once. Packed four to a
# row in bit order, the chains zig-zagged and 204 nets crossed the worst
# north-west cut against 180 tracks (run record "Rebuild after the crossing
# fix", section "North-west corner congestion").
source [file join [file dirname [info script]] setup.tcl]

# Flop behind a port through at most a few buffers, at its D or Q pin
proc rdc::port_flop {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {$pin eq "D" && [regexp {__se?df} $master]} { return $inst }
        if {[regexp {__(buf|clkbuf)_} $master]} { set next [[$inst findITerm X] getNet] }
      }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$pin eq "Q" && [regexp {__se?df} $master]} { return $inst }
        if {[regexp {__(buf|clkbuf)_} $master]} { set next [[$inst findITerm A] getNet] }
      }
    }
    set net $next
  }
  return ""
}

# Fill the rows of a box with the flops behind the given ports, from the
# row nearest the pins, stepping over taps.
proc rdc::pin_registers {name box ports from_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1

  set flops {}
  foreach port $ports {
    set flop [port_flop [$block findBTerm $port]]
    if {$flop eq ""} {
      utl::error FLW 940 "No register behind $port for $name."
    }
    if {$flop ni $flops} { lappend flops $flop }
  }

  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < $y0 || [$bbox yMax] > $y1} continue
    if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
    lappend rows [list [$bbox yMin] [expr {max($x0, [$bbox xMin])}] [expr {min($x1, [$bbox xMax])}] $row]
  }
  set rows [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
    dict lappend fixed [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
  }

  set next 0
  foreach row $rows {
    lassign $row y row_x0 row_x1 dbrow
    set site [[$dbrow getSite] getWidth]
    set origin [lindex [$dbrow getOrigin] 0]
    set x [expr {$origin + int(ceil(($row_x0 - $origin) / double($site))) * $site}]
    set blocked [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
    while {$next < [llength $flops]} {
      set flop [lindex $flops $next]
      set width [[$flop getMaster] getWidth]
      foreach span $blocked {
        lassign $span b0 b1
        if {$x < $b1 && $x + $width > $b0} { set x $b1 }
      }
      if {$x + $width > $row_x1} break
      $flop setOrient [$dbrow getOrient]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr next
    }
  }
  if {$next < [llength $flops]} {
    utl::error FLW 941 "$name holds only $next of [llength $flops] registers."
  }
  utl::info FLW 942 "$name: [llength $flops] registers placed."
  return $flops
}

# Stack the flops behind the given ports in columns under their pins, from
# the row that follows the first reserve rows at the pin edge. The reserved
# rows take the port buffers and the clock stage's hold buffers.
proc rdc::pattern_registers {name box ports from_top reserve} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1

  set flops {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set flop [port_flop $bterm]
    if {$flop eq ""} {
      utl::error FLW 940 "No register behind $port for $name."
    }
    set pin [$bterm getBBox]
    lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
  }
  set flops [lsort -integer -index 0 $flops]

  set rows {}
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] < $y0 || [$bbox yMax] > $y1} continue
    if {[$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} continue
    lappend rows [list [$bbox yMin] [expr {max($x0, [$bbox xMin])}] [expr {min($x1, [$bbox xMax])}] $row]
  }
  set rows [lsort -integer -index 0 {*}[expr {$from_top ? "-decreasing" : ""}] $rows]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1} continue
    lappend fixed [list [$bbox xMin] [$bbox xMax]]
  }
  set fixed [lsort -integer -index 0 $fixed]

  # Columns clear of taps in every row
  #
  # A slot is as wide as sdfrtp_4, because the timing-driven global placement
  # sizes the flops up to it in place and narrower slots were left overlapping.
  set width [[[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_4] getWidth]
  set dbrow [lindex $rows 0 3]
  set site [[$dbrow getSite] getWidth]
  set origin [lindex [$dbrow getOrigin] 0]
  set columns {}
  set x [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
  while {$x + $width <= $x1} {
    set clear 1
    foreach span $fixed {
      lassign $span b0 b1
      if {$x < $b1 && $x + $width > $b0} {
        set x [expr {$origin + int(ceil(($b1 - $origin) / double($site))) * $site}]
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend columns $x
      set x [expr {$x + $width}]
    }
  }

  # Columns over the pins, the flops shared out evenly in pin order
  set first [lindex $flops 0 0]
  set last [lindex $flops end 0]
  set used [lmap x $columns {
    expr {$x + $width / 2 >= $first - $width / 2 && $x + $width / 2 <= $last + $width / 2 ? $x : [continue]}
  }]
  if {[llength $used] == 0} {
    utl::error FLW 943 "$name has no column under its pins."
  }

  set count [llength $flops]
  set placed {}
  set next_row [lrepeat [llength $used] $reserve]
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $flops $index 1]
    set column [expr {$index * [llength $used] / $count}]
    set x [lindex $used $column]
    set row_index [lindex $next_row $column]
    while {$row_index < [llength $rows]} {
      lassign [lindex $rows $row_index] y row_x0 row_x1 dbrow
      incr row_index
      if {$x >= $row_x0 && $x + $width <= $row_x1} {
        $flop setOrient [$dbrow getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        lappend placed $flop
        break
      }
    }
    lset next_row $column $row_index
    if {[llength $placed] <= $index} {
      utl::error FLW 941 "$name holds only $index of $count registers."
    }
  }
  utl::info FLW 942 "$name: $count registers in [llength $used] columns below $reserve rows."
  return $placed
}

set block [ord::get_db_block]
lassign [rdc::core_area] core_x0 core_y0 core_x1 core_y1
set slots [rdc::slots]
set west_edge [expr {[dict get [lindex $slots 0] x] - $rdc::halo}]
set east_edge [expr {[dict get [lindex $slots 1] x] + $rdc::macro_width + $rdc::halo}]
set spine_x0 [expr {[dict get [lindex $slots 0] x] + $rdc::macro_width + $rdc::halo}]
set spine_x1 [expr {[dict get [lindex $slots 1] x] - $rdc::halo}]

set pattern_bits [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] {pat_in*}]]
set half [expr {$pattern_bits / 2}]
set west_in {}
set east_in {}
for {set bit 0} {$bit < $pattern_bits} {incr bit} {
  if {$bit < $half} { lappend west_in "pat_in\[$bit\]" } else { lappend east_in "pat_in\[$bit\]" }
}
set psum_in [concat psum_in_valid [lmap bit [lsearch -all -inline [lmap term [$block getBTerms] { $term getName }] {psum_in_data*}] { set bit }]]

# Pattern stages
#
# A first-stage chain holds its port buffer and, after the clock stage, two
# hold buffers. At full density they fill about 13 rows of a column, so 18
# rows are kept at the north pins and the 16 flops of a column end 92.5 um
# below the edge. A second-stage chain holds only its output buffer.
set depth 120.0
set north [list [expr {$core_y1 - $depth}] $core_y1]
set south [list $core_y0 [expr {$core_y0 + $depth}]]
set ::rdc_pin_registers {}
lappend ::rdc_pin_registers {*}[rdc::pattern_registers pattern_north_west \
  [list $core_x0 [lindex $north 0] $west_edge [lindex $north 1]] $west_in 1 18]
lappend ::rdc_pin_registers {*}[rdc::pattern_registers pattern_north_east \
  [list $east_edge [lindex $north 0] $core_x1 [lindex $north 1]] $east_in 1 18]
lappend ::rdc_pin_registers {*}[rdc::pattern_registers pattern_south_west \
  [list $core_x0 [lindex $south 0] $west_edge [lindex $south 1]] [string map {pat_in pat_out} $west_in] 0 6]
lappend ::rdc_pin_registers {*}[rdc::pattern_registers pattern_south_east \
  [list $east_edge [lindex $south 0] $core_x1 [lindex $south 1]] [string map {pat_in pat_out} $east_in] 0 6]

# Partial sum registers
lappend ::rdc_pin_registers {*}[rdc::pin_registers psum_north \
  [list $spine_x0 [expr {$core_y1 - 60.0}] $spine_x1 $core_y1] $psum_in 1]
lappend ::rdc_pin_registers {*}[rdc::pin_registers psum_south \
  [list $spine_x0 $core_y0 $spine_x1 [expr {$core_y0 + 60.0}]] [string map {psum_in psum_out} $psum_in] 0]

# SRAM outputs
#
# The resizer does not repair nets that a macro drives, and the macro allows
# 27.6 fF on a data output (routes that detoured reached 126 fF), so every
# output that drives logic gets a buffer (256 of the 640). They are made here, before global placement, so that
# the placer makes room for them: added after the clock tree, buffers at all
# 640 outputs crowded the channels beside the tables, and global routing
# ended with 692 tracks over there. The resizer's insert_buffer makes them, so that the
# timer knows them. They and the short nets from the pins are held dont_touch
# until global placement has ended, since its timing-driven passes take out
# and remake plain buffers, and stop (RSZ-3006) on a net whose load is held.
set ::rdc_macro_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    # an output that nothing reads (every dout0, and dout1 bits of unused lines) needs none
    if {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] < 2} continue
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
      -net [get_nets -of_objects [get_pins [$iterm getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_buffer_$name -net_name macro_out_$name]]
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
    lappend ::rdc_macro_buffers $buffer
  }
}
utl::info FLW 914 "[llength $::rdc_macro_buffers] SRAM outputs buffered at the pin."
