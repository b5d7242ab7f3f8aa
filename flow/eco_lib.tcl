# Procedures that the ECO's sessions share (flow/eco.tcl, flow/eco_route.tcl)

# Only new and resized cells may move. Every other cell is locked around
# each legalization and set back to its own status afterwards. Tie cells stay
# free: the A of commit 339354a left two conb_1 against a new buffer, within
# their one-site padding, and the next legalization failed its check
# (DPL-0033) with both locked.
proc lock_unchanged {} {
  global block start
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# A buffer between every signal port and its logic. The scan ports that the
# flow adds after port buffering meet their first or last flip-flop directly
# (sign-off's electrical check wants a buffer or pad at every digital port).
# The port keeps its net, which is often named after it; the logic moves to
# a new net behind the buffer. (Moving the port to a new net instead left the
# written netlist with the old net under the port's name, so that the port
# and the buffer both drove it.) The buffer is placed at the port and
# legalized with the other new cells.
proc rdc_buffer_ports {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # Antenna diodes on the port net are not logic.
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match sky130_fd_sc_hd__diode_* $cell]} continue
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate|clkdlybuf|dlybuf|dlymetal)[a-z0-9]*_[0-9]+$} $cell]} { set logic 1 }
    }
    if {!$logic} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set inst [odb::dbInst_create $block $master port_buffer_$name]
    set core_net [odb::dbNet_create $block port_core_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $core_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $core_net
    } else {
      [$inst findITerm A] connect $core_net
      [$inst findITerm X] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffered [$bterm getName]
  }
  utl::info FLW 980 "[llength $buffered] ports buffered: $buffered"
}

# A buffer at each SRAM output whose net reaches far from the pin. The
# macro's Liberty allows 27.6 fF on its data outputs, and the resizer does not
# repair nets that a macro drives: the first A kept 28 such pins at sign-off,
# up to 152.7 fF. The buffer is placed at the pin and legalized with the other
# new cells; the resizer then treats the rest of the net as any other.
proc rdc_buffer_macro_outputs {block master_name min_span_um} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set span 0
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        set span [expr {max($span, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$span < $min_span_um * $dbu} continue
      set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
      set buffer [odb::dbInst_create $block $master macro_buffer_$name]
      set out [odb::dbNet_create $block macro_out_$name]
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        $other disconnect
        $other connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  utl::info FLW 986 "$count SRAM outputs buffered at the pin."
}

# A clock buffer at each clock port whose net runs far. The clk_smp port drove
# 362 fF of wire to the root of its tree, over the 353 fF that its driving
# cell allows, with a 1.55 ns transition. The buffer stands at the port; its
# output net is a clock net like the rest of the tree.
proc rdc_buffer_clock_ports {block master_name min_span_um} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set span 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set span [expr {max($span, abs($x - $port_x) + abs($y - $port_y))}]
    }
    if {$span < $min_span_um * $dbu} continue
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master clock_port_buffer_$name]
    set out [odb::dbNet_create $block clock_port_$name]
    $out setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    set core [$block getCoreArea]
    set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffered [$bterm getName]
  }
  utl::info FLW 987 "[llength $buffered] clock ports buffered: $buffered"
}

# Port registers' clocks toward their mean
#
# Sign-off holds the registers on port paths within 0.5 ns of their mean
# clock arrival at every corner (0.3 ns or 2 % of the period without macros).
# The tree balances all sinks alike, and the port registers, spread round the
# die's edges, sit on its farthest branches. Each port register that lies
# more than WINDOW ns from the mean at the slow corner moves its clock pin to
# the nearby leaf net (within REACH um, same clock and same clock gate) whose
# arrival brings it nearest the mean. Only clock pins change; the ECO routes
# every net afresh afterwards and its hold repair follows.
proc rdc_clock_source {net} {
  # the net at the head of a buffer chain: a port's net or a clock gate's output
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return [$net getName] }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [[$driver getMTerm] getName] eq "GCLK"} { return [$net getName] }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc rdc_is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

# Flip-flops with a data path from an input port or to an output port (scan,
# test and reset ports aside: case analysis or the reset crossing covers them)
proc rdc_port_registers {block} {
  set skip {scan_en test_mode rst_smp_n hresetn scan_in* scan_out* clk_smp hclk}
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skipped 0
    foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
    if {$skipped || [$bterm getNet] eq "NULL"} continue
    set seen {}
    set nets [list [$bterm getNet]]
    if {[$bterm getIoType] eq "INPUT"} {
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[rdc_is_sequential $inst]} {
            if {[[$iterm getMTerm] getName] eq "D" && ![[$inst getMaster] isBlock]} { dict set registers [$inst getName] $inst }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
          }
        }
      }
    } else {
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[rdc_is_sequential $inst]} {
            if {![[$inst getMaster] isBlock]} { dict set registers [$inst getName] $inst }
            continue
          }
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend nets [$in getNet] }
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc rdc_balance_port_clocks {block port window reach_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # port registers of this clock, with their slow-corner arrivals
  set registers {}
  foreach inst [rdc_port_registers $block] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [rdc::clock_port $clk] ne $port} continue
    lappend registers $inst
  }
  set arrivals {}
  foreach inst $registers {
    set pin [get_pins [[$inst findITerm CLK] getName]]
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  set sum 0.0
  foreach a [dict values $arrivals] { set sum [expr {$sum + $a}] }
  set mean [expr {$sum / max(1, [dict size $arrivals])}]
  # leaf nets: clock nets driven by a buffer and clocking flip-flops
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[[$iterm getMTerm] getName] eq "CLK"} { incr flops }
    }
    if {$driver eq "" || !$flops || [[$driver getMTerm] getName] ne "X"} continue
    lassign [$driver getAvgXY] found x y
    set out [get_property [get_pins [$driver getName]] arrival_max_rise]
    lappend leaves [list $net [rdc_clock_source $net] $x $y $out]
  }
  set moved 0
  set over_before 0
  set worst 0.0
  foreach a [dict values $arrivals] { set worst [expr {max($worst, abs($a - $mean))}] }
  foreach inst $registers {
    set clk [$inst findITerm CLK]
    set a [dict get $arrivals [$inst getName]]
    if {abs($a - $mean) <= $window} continue
    incr over_before
    set net [$clk getNet]
    set source [rdc_clock_source $net]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    # the register's own wire delay behind its leaf, carried to the new leaf
    set wire [expr {$a - [get_property [get_pins [$driver getName]] arrival_max_rise]}]
    lassign [$clk getAvgXY] found px py
    set best ""
    set best_error [expr {abs($a - $mean)}]
    foreach leaf $leaves {
      lassign $leaf lnet lsource x y out
      if {$lsource ne $source || $lnet eq $net} continue
      if {abs($x - $px) + abs($y - $py) > $reach_um * $dbu} continue
      set error [expr {abs($out + $wire - $mean)}]
      if {$error < $best_error - 0.05} { set best $lnet; set best_error $error }
    }
    if {$best eq ""} continue
    $clk disconnect
    $clk connect $best
    incr moved
  }
  utl::info FLW 988 [format "%s: %d port registers, mean arrival %.3f ns at the slow corner, %d over %.2f ns from it (at most %.3f ns); %d clock pins moved to a nearer leaf." \
    $port [llength $registers] $mean $over_before $window $worst $moved]
}

# Flip-flops that the tree builder left on an upper net of the tree, among its
# buffers, get the transition of a long net (470 ps at tt on the first A,
# against 150 ps). Each moves to the nearest leaf net of the same clock and
# clock gate.
proc rdc_flops_to_leaves {block} {
  set leaves {}
  set upper {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set buffers 0
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      # a clock buffer that drives something (the builder's dummy loads drive nothing)
      set load [$iterm getInst]
      if {[string match sky130_fd_sc_hd__clkbuf_* [[$load getMaster] getName]] && [[$load findITerm X] getNet] ne "NULL"} { incr buffers }
      if {[[$iterm getMTerm] getName] eq "CLK" && [rdc::is_scan_flop [$iterm getInst]]} { lappend flops $iterm }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "X" || ![llength $flops]} continue
    lassign [$driver getAvgXY] found x y
    if {$buffers} {
      lappend upper {*}$flops
    } else {
      lappend leaves [list $net [rdc_clock_source $net] $x $y]
    }
  }
  set moved 0
  foreach clk $upper {
    set source [rdc_clock_source [$clk getNet]]
    lassign [$clk getAvgXY] found px py
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign $leaf net lsource x y
      if {$lsource ne $source} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} continue
    $clk disconnect
    $clk connect $best
    incr moved
  }
  utl::info FLW 989 "[llength $upper] flip-flops on upper tree nets; $moved moved to the nearest leaf."
}

# Clock buffers left driving nothing once their registers moved (a leaf whose
# port registers all went to an earlier leaf) come out with their nets: the
# router stops on a net with its driver alone (DRT-0222).
proc rdc_remove_idle_clock_buffers {block} {
  set removed {}
  for {set round 0} {$round < 8} {incr round} {
    set idle {}
    foreach inst [$block getInsts] {
      if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
      set out [$inst findITerm X]
      set net [$out getNet]
      set loads 0
      if {$net ne "NULL"} {
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {$iterm ne $out} { incr loads } }
      }
      if {!$loads} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
  utl::info FLW 990 "[llength $removed] idle clock buffers removed: $removed"
}

# Pins of every net, to find the nets that the repairs changed
proc rdc_net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set signatures [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $signatures
}

# Nets that are new, whose pins changed, or that reach a moved or resized cell
proc rdc_changed_nets {block signatures start} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set changed [$net getName] $net }
    }
  }
  return [dict values $changed]
}
