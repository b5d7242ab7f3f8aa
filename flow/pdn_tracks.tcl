# Global-route capacity taken by the grid's via stacks beside the macros
#
# A via stack from a met4 strap down to a met1 rail has met2 and met3 pads
# that lie inside one GCell and cross none of its edges, so the global router
# counts their tracks as free. Beside a macro those tracks are the ones that
# the macro's pins and the nets round its corners need. Every stack in the
# GCells next to the strap halo of a macro (the halo and one GCell) is read
# from the grid here, and the GCell that holds it loses the share of its met2
# tracks that the pads block, on top of the layer's own adjustment.
#
# Only met2 counts. Its pads lie 1.6 um across the vertical tracks at every
# rail under a strap, so a vertical wire on those tracks can't pass the GCell.
# A met3 pad is 1.6 um along one horizontal track, and a wire steps past it
# on the next track. With met3 counted as well (one track in ten), the
# antenna repair's reroute on the rebuild stopped on congestion (GRT-0232).
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round($rdc::macro_grid * $dbu)}]
set reach [expr {round(($rdc::strap_halo + $rdc::macro_grid) * $dbu)}]

# Layer adjustments set by route.tcl before this file is sourced
set base_adjustment [dict create met2 0.15]
if {[info exists ::rdc_layer_adjustment]} { set base_adjustment $::rdc_layer_adjustment }

# Macro outlines grown by the reach
set zones {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

proc rdc::in_zone {zones x0 y0 x1 y1} {
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} { return 1 }
  }
  return 0
}

# Layers that a via joins
proc rdc::via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  if {$via eq "NULL"} { return {} }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Pads per GCell: a met2 pad blocks by its x extent
set pads [dict create]
set stacks 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {![rdc::in_zone $zones $x0 $y0 $x1 $y1]} continue
      incr stacks
      foreach layer [rdc::via_layers $box] {
        if {$layer ne "met2"} continue
        set column [expr {($x0 + $x1) / 2 / $gcell}]
        set row [expr {($y0 + $y1) / 2 / $gcell}]
        dict lappend pads [list $layer $column $row] [list $x0 $x1]
      }
    }
  }
}

# Tracks that one layer's pads block in a GCell, from the layer's track grid,
# its wire width and spacing
proc rdc::blocked_tracks {layer spans} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set tracks [$grid getGridX]
  set blocked {}
  foreach span $spans {
    lassign $span low high
    foreach track $tracks {
      if {$track + $clearance > $low && $track - $clearance < $high} { dict set blocked $track 1 }
    }
  }
  return [dict size $blocked]
}

set adjusted 0
dict for {key spans} $pads {
  lassign $key layer column row
  set tech_layer [$tech findLayer $layer]
  set per_gcell [expr {double($gcell) / [$tech_layer getPitch]}]
  set share [expr {[rdc::blocked_tracks $layer $spans] / $per_gcell}]
  set adjustment [expr {min(0.95, [dict get $base_adjustment $layer] + $share)}]
  set region [list [expr {$column * $gcell / double($dbu)}] [expr {$row * $gcell / double($dbu)}] \
    [expr {($column + 1) * $gcell / double($dbu) - 0.01}] [expr {($row + 1) * $gcell / double($dbu) - 0.01}]]
  set_global_routing_region_adjustment $region -layer $layer -adjustment [format %.3f $adjustment]
  incr adjusted
}
utl::info FLW 976 "$stacks grid vias beside the macros; $adjusted GCell layers lose the tracks that their pads block."
