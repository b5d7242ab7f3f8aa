# Floorplan and scan rules on a placed database
#
# Usage: RDC_CHECK_DB=DATABASE RDC_CHECK_SETTINGS=config.mk \
#   RDC_CHECK_STAGE=global|detailed openroad -exit -no_init flow/check_floorplan.tcl
# Cells overlap freely after global placement, so the halo rule for cells
# applies to a detailed placement only; rows are checked in both.
# Exits non-zero when a rule cannot be checked and after listing every rule
# that is broken.
source [file join [file dirname [info script]] setup.tcl]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set database $::env(RDC_CHECK_DB)
set settings $::env(RDC_CHECK_SETTINGS)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Utilization: standard cells (no taps, fill or macros) over the core less
# the macros. The channels are sized for routing, not for cell area, so the
# cells fill only about a quarter of the free core. More than 50% means the
# outline no longer fits them, and less than 20% means logic has gone
# missing.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f%% (cells %.0f um2, free core %.0f um2)" $utilization $cell_area \
  [expr {$core_area - $macro_area}]]
if {$utilization < 20.0 || $utilization > 50.0} {
  fail [format "utilization %.1f%% is outside 20%% to 50%%" $utilization]
}

# Macros: R0 family, west column R0 or MX, east column the mirror of its
# western neighbour
if {[llength $macros] < 6} {
  fail "only [llength $macros] macros"
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set rows {}
foreach macro $macros {
  set orient [$macro getOrient]
  lassign [$macro getLocation] x y
  set column [expr {$x < $middle ? "west" : "east"}]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$macro getName] is $orient, not of the R0 family"
  }
  if {$column eq "west" && $orient ni {R0 MX}} {
    fail "[$macro getName] is $orient in the west column"
  }
  dict set rows $y $column $orient
}
dict for {y pair} $rows {
  if {[dict exists $pair west] && [dict exists $pair east] && [dict get $pair west] in {R0 MX}
      && [rdc::mirrored [dict get $pair west]] ne [dict get $pair east]} {
    fail "macros at y [expr {$y / double($dbu)}] are [dict get $pair west] and [dict get $pair east], not mirrored"
  }
}

# Halos: no row within rdc::halo of a macro, and once legalized, no cell
set halo [expr {round($rdc::halo * $dbu) - 1}]
set keepouts [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]
}]
set crossing_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr crossing_rows] <= 5} { fail "row [$row getName] reaches into the halo of $name" }
    }
  }
}
if {$crossing_rows > 5} { fail "$crossing_rows rows in macro halos in all" }
set intruders 0
foreach inst [$block getInsts] {
  if {$::env(RDC_CHECK_STAGE) ne "detailed"} break
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} { fail "[$inst getName] lies in the halo of $name" }
    }
  }
}
if {$intruders > 5} { fail "$intruders cells in macro halos in all" }

# Pins by edge, and each south pin under its north partner
set edges {
  {smp_*} west
  {psum_in_*} north {pat_in*} north
  {psum_out_*} south {pat_out*} south
}
set die [$block getDieArea]
set pin_x {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set expected east
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} { set expected $edge; break }
  }
  set pins [$term getBPins]
  if {![llength $pins]} { fail "$name has no pin"; continue }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} { fail "$name has a pin on $layer" }
      set found [expr {
        [$box yMax] == [$die yMax] ? "north" :
        [$box yMin] == [$die yMin] ? "south" :
        [$box xMin] == [$die xMin] ? "west" :
        [$box xMax] == [$die xMax] ? "east" : "inside"}]
      if {$found ne $expected} { fail "$name is on the $found edge, expected $expected" }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
dict for {name x} $pin_x {
  if {![regexp {^(pat|psum)_out(.*)$} $name -> bus rest]} continue
  set partner "${bus}_in$rest"
  if {![dict exists $pin_x $partner]} {
    fail "$name has no partner $partner"
  } elseif {[dict get $pin_x $partner] != $x} {
    fail "$name at x [expr {$x / double($dbu)}] is not under $partner at x [expr {[dict get $pin_x $partner] / double($dbu)}]"
  }
}

# Supply pins on met5 only
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "met5"} {
          fail "supply pin [$term getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# Routing layers in the flow settings
set text [read [open $settings]]
foreach {variable wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  if {![regexp -line "^export $variable\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
    fail "$variable is not set in $settings"
  } elseif {$value ne $wanted} {
    fail "$variable is $value, not $wanted"
  }
}
if {![regexp -line {^export PDN_TCL\s*=\s*\S*/pdn.tcl\s*$} $text]} {
  fail "PDN_TCL is not the project's grid"
}
set grid [read [open [file join [file dirname [info script]] pdn.tcl]]]
if {![regexp -line {^define_pdn_grid -name core .*-pins met5\s*$} $grid]} {
  fail "the core grid does not put its supply pins on met5"
}

# Scan chains, once stitched: one clock each, at most 900 flops, every scan
# flop in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[rdc::is_scan_flop $inst]} { incr scan_flops }
}
# The scan input of the next flop behind a net, through repair buffers
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

set chained 0
set seen {}
foreach term [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} continue
  set net [$term getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {![llength $next]} break
    if {[llength $next] > 1} {
      fail "chain $index forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      fail "[$flop getName] is in two chains"
      break
    }
    dict set seen $flop $index
    dict set clocks [rdc::clock_port [$flop findITerm CLK]] 1
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {!$length} continue
  incr chained $length
  puts "chain $index: $length flops on [dict keys $clocks]"
  if {[dict size $clocks] != 1} { fail "chain $index mixes clocks [dict keys $clocks]" }
  if {$length > 900} { fail "chain $index has $length flops" }
}
if {$chained && $chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are chained"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all rules hold"
