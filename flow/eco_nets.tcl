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

# Every pin that the max transition (KIND slew) or max capacitance (KIND
# capacitance) check applies to, as {pin limit value slack flag} at the pin's
# worst corner, from the full listing of report_check_types. OpenSTA's
# violator count (sta::max_capacitance_violation_count) and its -violators
# report take a slack under 1e-15 of the unit (1 fF, 1 fs) for zero, while
# its listing and sign-off's electrical check do not, so an SRAM output 0.7 fF
# over its 27.56 fF passes the first and fails the second. The listing's own
# flag decides, so a slack that rounds to -0.000000 still counts.
proc rdc_limit_checks {kind} {
  if {$kind ni {slew capacitance}} { utl::error FLW 935 "No limit check of kind $kind." }
  sta::redirect_string_begin
  report_check_types -max_$kind -max_count 100000000 -digits 6 -no_line_splits
  set report [sta::redirect_string_end]
  set rows {}
  set header 0
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $kind" || [regexp {^-+$} $line]} continue
    if {[regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} { incr header; continue }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack flag]} {
      utl::error FLW 936 "Unparsed line in the max $kind listing: $line"
    }
    lappend rows [list $pin $limit $value $slack $flag]
  }
  if {$header != 1} { utl::error FLW 937 "The max $kind listing has $header table headers, not 1." }
  return $rows
}

# The pins over their limit, rows as rdc_limit_checks gives them
proc rdc_limit_misses {kind} {
  lmap row [rdc_limit_checks $kind] { expr {[lindex $row 4] eq "VIOLATED" ? $row : [continue]} }
}

# SRAM outputs whose load comes over FRACTION of their capacitance limit get
# the buffer that they drive, and the antenna diodes on the same net, moved
# next to the output pin; the caller legalizes them. The flow places that
# buffer with the rest of the logic, so it can land at the capture register
# over 100 um from the pin, and that much wire alone comes near the 27.56 fF
# that an output may drive. Returns the moved instances.
proc rdc_pull_macro_buffers {block fraction} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved {}
  foreach row [rdc_limit_checks capacitance] {
    lassign $row name limit value
    if {$value <= $fraction * $limit} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set buffers {}
    set diodes {}
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set master [[$other getInst] getMaster]
      if {[string match sky130_fd_sc_hd__diode_* [$master getName]]} { lappend diodes [$other getInst]; continue }
      lappend buffers [$other getInst]
    }
    if {[llength $buffers] != 1 || ![string match sky130_fd_sc_hd__buf_* [[[lindex $buffers 0] getMaster] getName]]} {
      utl::warn FLW 938 [format "SRAM output %s at %.2f fF of %.2f fF drives [llength $buffers] cells, not one buffer; left as it is." \
        $name [expr {$value * 1000}] [expr {$limit * 1000}]]
      continue
    }
    # The point just outside the macro nearest to the pin
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
    foreach inst [concat $buffers $diodes] {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      switch $side {
        0 { set at [list [expr {[$box xMin] - $width}] [expr {$y - $height / 2}]] }
        1 { set at [list [$box xMax] [expr {$y - $height / 2}]] }
        2 { set at [list [expr {$x - $width / 2}] [expr {[$box yMin] - $height}]] }
        3 { set at [list [expr {$x - $width / 2}] [$box yMax]] }
      }
      lassign [$inst getLocation] old_x old_y
      $inst setLocation {*}$at
      $inst setPlacementStatus PLACED
      lappend moved $inst
      utl::info FLW 939 [format "%s of SRAM output %s (%.2f fF of %.2f fF) moved %.1f um to the pin." [$inst getName] $name \
        [expr {$value * 1000}] [expr {$limit * 1000}] [expr {(abs($old_x - [lindex $at 0]) + abs($old_y - [lindex $at 1])) / double($dbu)}]]
    }
  }
  utl::info FLW 948 "[llength $moved] cells moved to SRAM outputs over [expr {round($fraction * 100)}] % of their capacitance limit."
  if {[llength $moved]} { rdc_refresh }
  return $moved
}

# Drivers of nets whose transition is still over LIMIT ns at a load after the
# repairs, where the driver is a buffer or inverter short of the strongest of
# its kind, take the strongest (buf_16 or inv_16). An SRAM address net that
# runs across the macro to a pin on its far edge has no site for a repeater,
# and repair_design leaves such a driver as it is. Returns the resized
# instances.
proc rdc_upsize_slow_drivers {block limit} {
  set db [ord::get_db]
  set resized {}
  foreach row [rdc_limit_checks slew] {
    lassign $row name pin_limit value
    if {$value <= $limit} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      if {[lsearch -exact $resized $inst] >= 0 || [$inst isDoNotTouch]} continue
      set cell [[$inst getMaster] getName]
      if {![regexp {^sky130_fd_sc_hd__(buf|inv)_([0-9]+)$} $cell -> kind size] || $size >= 16} continue
      $inst swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_16]
      lappend resized $inst
      utl::info FLW 998 [format "%s (%s) drives %s at %.3f ns; now %s_16." [$inst getName] $cell $name $value $kind]
    }
  }
  utl::info FLW 999 "[llength $resized] drivers of nets over $limit ns taken to the strongest buffer or inverter."
  if {[llength $resized]} { rdc_refresh }
  return $resized
}

# SRAM input pins still over LIMIT ns after the repairs and the driver step,
# on nets whose driver is already the strongest buffer or inverter, get
# MASTER_NAME (a buf_16) next to the pin, which takes the pin over; the
# antenna diodes on the net, which stood at the pin, come off. The long wire
# then ends at the repeater's gate, whose area is 25 times the 0.06 um2 that
# the SRAM view gives its inputs, so that wire's antenna ratio needs no
# diodes and its far end carries a few fF instead of some 50. Such a net has
# 0.2 pF or more and kOhms of wire across the macro, and the antenna repair
# can crash placing the many diodes that the SRAM pin would need
# (flow/detail_route.sh). Returns the new repeaters.
proc rdc_repeat_at_macro_inputs {block limit master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set added {}
  set done {}
  foreach row [rdc_limit_checks slew] {
    lassign $row name pin_limit value
    if {$value <= $limit} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $done $net] >= 0} continue
    lappend done $net
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] } }
    if {![regexp {^sky130_fd_sc_hd__(buf|inv)_16$} $driver]} {
      utl::warn FLW 926 "SRAM input $name at $value ns is driven by '$driver', not the strongest buffer; left as it is."
      continue
    }
    set diodes {}
    foreach other [$net getITerms] {
      if {[string match sky130_fd_sc_hd__diode_* [[[$other getInst] getMaster] getName]]} { lappend diodes [$other getInst] }
    }
    foreach diode $diodes { odb::dbInst_destroy $diode }
    set base [rdc_free_name $block [regsub -all {[^A-Za-z0-9_]} "macro_input_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]]
    set inst [odb::dbInst_create $block $master $base]
    set out [odb::dbNet_create $block ${base}_net]
    $iterm disconnect
    $iterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    # The point just outside the macro nearest to the pin
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $side {
      0 { $inst setLocation [expr {[$box xMin] - $width}] [expr {$y - $height / 2}] }
      1 { $inst setLocation [$box xMax] [expr {$y - $height / 2}] }
      2 { $inst setLocation [expr {$x - $width / 2}] [expr {[$box yMin] - $height}] }
      3 { $inst setLocation [expr {$x - $width / 2}] [$box yMax] }
    }
    $inst setPlacementStatus PLACED
    lappend added $inst
    utl::info FLW 927 [format "%s at %s (%.3f ns) takes the pin; %d diodes off the net %s." $base $name $value [llength $diodes] [$net getName]]
  }
  utl::info FLW 928 "[llength $added] repeaters next to SRAM inputs over $limit ns."
  if {[llength $added]} { rdc_refresh }
  return $added
}
