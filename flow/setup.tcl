# Outline and macro slots of oruro_rdc, shared by the flow and its checks

namespace eval rdc {
  variable macro_master sky130_sram_2kbyte_1rw1r_32x512_8
  variable macro_width 683.1
  variable macro_height 416.54

  # widths of the strips between and around the macros (um); a channel plus
  # a macro height is a whole number of 6.9 um grid steps
  variable margin_west 60.0
  variable margin_east 180.0
  variable spine 170.0
  variable margin_north 30.0
  variable margin_south 30.0
  variable read_channel 80.26
  variable write_channel 80.26
  variable table_channel 107.86

  # ring between die and core, and the grids everything snaps to
  variable die_ring_x 9.66
  variable die_ring_y 10.88
  variable site_width 0.46
  variable row_height 2.72

  # A macro's top edge sits 0.8 um above a 6.9 um grid line, which lets the
  # router reach the dout and din pins that line the long edges.
  variable macro_grid 6.9
  variable macro_grid_offset 0.8
  # Row 1's top edge faces the north strip with its din0 and addr0 pins. At
  # 0.8 um the pins' GCell row kept 99 tracks of overflow there; at 1.74 um
  # the global route of the same clock-tree database ended with none (runs
  # record 2026-12-24-global-route).
  variable north_grid_offset 1.74

  # halo kept free of rows around every macro (um)
  variable halo 4.14
  # Band along every macro edge that no met4 strap enters (um): the row halo
  # and one GCell, so the GCells at a macro's pins and corners have no via
  # stack down to the rails and keep every met2 and met3 track that the
  # global router counts there.
  variable strap_halo 11.04

  # Rows from north to south. Sample rows face each other across a read
  # channel with their dout1 edges, and row 3 holds the two delay tables.
  variable rows {
    {kind sample orient MX}
    {kind sample orient R0}
    {kind table orient R0}
    {kind sample orient MX}
    {kind sample orient R0}
  }
  variable gaps_below {read_channel table_channel write_channel read_channel}
}

proc rdc::snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc rdc::snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc rdc::mirrored {orient} {
  return [dict get {R0 MY MX R180} $orient]
}

# Core width and height, rounded up to whole sites and rows
proc rdc::core_size {} {
  variable macro_width
  variable macro_height
  set width [expr {$rdc::margin_west + 2 * $macro_width + $rdc::spine + $rdc::margin_east}]
  set height [expr {$rdc::margin_north + 5 * $macro_height + $rdc::margin_south}]
  foreach gap $rdc::gaps_below {
    set height [expr {$height + [set rdc::$gap]}]
  }
  set width [expr {ceil($width / $rdc::site_width - 1e-6) * $rdc::site_width}]
  set height [expr {ceil($height / $rdc::row_height - 1e-6) * $rdc::row_height}]

  # Pulling each top edge down onto the grid eats into the south margin, so
  # rows are added until the margin holds again.
  set y0 $rdc::die_ring_y
  while {[lindex [row_bottoms [expr {$y0 + $height - $rdc::margin_north}]] end] - $y0 \
      < $rdc::margin_south - 1e-6} {
    set height [expr {$height + $rdc::row_height}]
  }
  return [list $width $height]
}

# Lower edges of the five macro rows, stacked down from the top edge of row 1
proc rdc::row_bottoms {top} {
  set bottoms {}
  set offset $rdc::north_grid_offset
  foreach gap [concat $rdc::gaps_below {{}}] {
    set grid_line [snap_down [expr {$top - $offset}] $rdc::macro_grid]
    set y [expr {$grid_line + $offset - $rdc::macro_height}]
    set offset $rdc::macro_grid_offset
    lappend bottoms $y
    if {$gap ne ""} {
      set top [expr {$y - [set rdc::$gap]}]
    }
  }
  return $bottoms
}

proc rdc::core_area {} {
  lassign [core_size] width height
  set x0 $rdc::die_ring_x
  set y0 $rdc::die_ring_y
  return [format "%.2f %.2f %.2f %.2f" $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
}

proc rdc::die_area {} {
  lassign [core_size] width height
  return [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$width + 2 * $rdc::die_ring_x}] \
    [expr {$height + 2 * $rdc::die_ring_y}]]
}

# Lower-left corners and orientations of the ten slots, as a list of dicts
# with keys row, column, kind, x, y, orient. Rows are stacked from the top,
# each top edge pulled down onto the 6.9 um grid.
proc rdc::slots {} {
  variable macro_width
  variable macro_height
  lassign [core_area] x0 y0 x1 y1
  set west_x [expr {$x0 + [snap $rdc::margin_west $rdc::site_width]}]
  set east_x [expr {$west_x + [snap [expr {$macro_width + $rdc::spine}] $rdc::site_width]}]

  set slots {}
  set row 1
  foreach spec $rdc::rows y [row_bottoms [expr {$y1 - $rdc::margin_north}]] {
    set orient [dict get $spec orient]
    lappend slots [dict create row $row column west kind [dict get $spec kind] \
      x $west_x y $y orient $orient]
    lappend slots [dict create row $row column east kind [dict get $spec kind] \
      x $east_x y $y orient [mirrored $orient]]
    incr row
  }
  return $slots
}

proc rdc::slots_of {kind} {
  return [lmap slot [slots] { expr {[dict get $slot kind] eq $kind ? $slot : [continue]} }]
}

# Netlist queries shared by the scan stitching and the floorplan check

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc rdc::clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

# Whether a clock pin is fed through a clock gate on its way from the port
proc rdc::behind_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} { return 1 }
    set next [$inst findITerm A]
    if {$next eq "NULL"} { return 0 }
    set iterm $next
  }
  return 0
}

proc rdc::is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]
}

# Standalone use from make: tclsh flow/setup.tcl core_area
if {[info exists argv0] && [file tail $argv0] eq "setup.tcl"} {
  puts [rdc::[lindex $argv 0] {*}[lrange $argv 1 end]]
}
