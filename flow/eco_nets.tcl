# Signal and clock nets with two pins or more and no wire
proc rdc_unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || ![llength [$net getITerms]]} continue
    lappend unrouted $net
  }
  return $unrouted
}

# Clock delay cells that drive nothing, once the schedule has moved their
# registers up the tree. Left in, they kept one-pin nets whose guides from the
# earlier pass no longer reached the moved cell, and the detailed route of a
# second pass stopped on them (DRT-0222).
proc rdc_remove_idle_delay_cells {block} {
  set removed {}
  for {set round 0} {$round < 8} {incr round} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sky130_fd_sc_hd__clkdlybuf4s* [[$inst getMaster] getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
      lappend idle $inst
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  utl::info FLW 993 "[llength $removed] idle clock delay cells removed: $removed"
}

# Nets of fewer than two pins have nothing to route: their guides and wires go
proc rdc_clear_lone_nets {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    if {![llength [$net getGuides]] && [$net getWire] eq "NULL"} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr cleared
  }
  utl::info FLW 994 "$cleared nets of one pin lose their guides and wires."
}

# Clock cells made by a later pass take names that are still free. The
# schedule numbers its cells from 0 in every session, and on the rebuild's
# third pass a new delay cell met the clock stage's clock_delay_0 (dbNet_create
# returned NULL). The clock stage keeps flow/eco_lib.tcl's own naming, since a
# change there would rebuild the tree.
proc rdc_free_name {block name} {
  set candidate $name
  for {set suffix 1} {[$block findInst $candidate] ne "NULL" || [$block findNet ${candidate}_net] ne "NULL"} {incr suffix} {
    set candidate ${name}_eco$suffix
  }
  return $candidate
}
if {[info procs rdc_clock_buffer_as_named] eq ""} {
  rename rdc_clock_buffer rdc_clock_buffer_as_named
  proc rdc_clock_buffer {block master_name name net loads x y} {
    rdc_clock_buffer_as_named $block $master_name [rdc_free_name $block $name] $net $loads $x $y
  }
}

# Late port registers behind clock delay cells: the cells are retuned first,
# so that the registers need not move up the tree. On the rebuild's second
# pass, 50 pattern registers behind a delay cell moved up onto an upper tree
# net whose driver stood 1.6 mm away, and saw 1.84 ns of clock transition.
proc rdc_retune_late_delays {block port window slew} {
  set ladder {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
  set mean [rdc_mean_arrival [rdc_clock_sinks $block $port]]
  set tuned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_delay_* $name] || [string match *_ahead* $name]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $loads]} continue
    set latest [tcl::mathfunc::max {*}[lmap iterm $loads { rdc_arrival $iterm }]]
    if {$latest - $mean <= $window} continue
    set ahead [$block findInst ${name}_ahead]
    if {$ahead ne "NULL"} { rdc_pick_cell $ahead $loads $mean $ladder $slew }
    set offset [rdc_pick_cell $inst $loads $mean $ladder $slew]
    utl::info FLW 995 [format "%s: late by %.3f ns, now %s%s, %+.3f ns from the mean." $name [expr {$latest - $mean}] \
      [[$inst getMaster] getName] [expr {$ahead ne "NULL" ? " behind [[$ahead getMaster] getName]" : ""}] $offset]
    incr tuned
  }
  utl::info FLW 996 "$port: $tuned clock delay cells retuned for late registers."
}

# Registers and gates far from the driver of their clock net, whichever level
# of the tree that is, are hung on a clock buffer beside them: the schedule
# can leave them on an upper net that spans the die (see above).
proc rdc_split_far_clock_sinks {block master_name max_span_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$max_span_um * $dbu}]
  set added 0
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $limit} { lappend far [list $iterm $x $y] }
    }
    if {![llength $far]} continue
    lappend split [$net getName]
    foreach group [rdc_split_group $far $limit] {
      set sum_x 0
      set sum_y 0
      foreach sink $group { incr sum_x [lindex $sink 1]; incr sum_y [lindex $sink 2] }
      rdc_clock_buffer $block $master_name clock_far_$added $net [lmap sink $group { lindex $sink 0 }] \
        [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      incr added
    }
  }
  utl::info FLW 997 "[llength $split] clock nets with far registers got $added buffers: $split"
}
