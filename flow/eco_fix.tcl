# A's third pass: targeted repairs on the routed second pass, first part
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   RDC_ECO_SDC=SDC [RDC_FIX_HOLD_MARGIN=NS] openroad -exit -no_init -threads N flow/eco_fix.tcl
# flow/eco_fix.sh runs it, then the detailed route (flow/eco_route.tcl).
#
# The second pass of the A ECO (flow/eco.tcl) left three kinds of misses on the
# extracted parasitics of its routed database (run 2026-12-25-port-clock-schedule):
# - clock transition: the delay groups of the port-register schedule are driven
#   by clock delay cells (clkdlybuf4s) or small clock buffers chosen for their
#   delay, and 123 register clock pins saw up to 289 ps at tt (150 allowed);
# - hold: two sample-bus inputs missed by 24 ps at tt and ff, into capture
#   registers that the schedule clocks later; the second pass's hold repair
#   was timed before its own clock edits were routed;
# - one SRAM output (lanes[5] dout0[28]) drove 80 fF, 71 fF of it wire, where
#   its buffer stands 8 um from the pin: the route detoured.
# This pass mends each of them and routes only the nets that it changes.
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)
file mkdir $results $reports

# Corners, as in flow/eco.tcl
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [glob $::env(RDC_VIEWS)/*.lib]
define_corners slow typical fast
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views] { read_liberty -corner slow $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__tt_025C_1v80.lib $views] { read_liberty -corner typical $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views] { read_liberty -corner fast $lib }

read_db $::env(RDC_ECO_DB)
source $root/flow/setup.tcl
source $root/flow/eco_lib.tcl
set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Parasitics: extracted from the routed database in a session of its own
# (flow/extract.tcl gives the reason); nets that this pass makes or changes
# are estimated from placement, the others keep their extracted values.
exec env RDC_DB=$::env(RDC_ECO_DB) RDC_SPEF_DIR=$reports openroad -exit -no_init \
  -log $reports/eco_extract.log $root/flow/extract.tcl >@ stdout 2>@ stderr
proc rdc_parasitics {} {
  global reports
  estimate_parasitics -placement
  foreach corner {slow typical fast} { read_spef -corner $corner $reports/eco_start_$corner.spef }
}
# Constraints: the A flow's, with the test controls freed as in flow/eco.tcl
proc rdc_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(RDC_ECO_SDC)]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violations: [sta::max_slew_violation_count]"
  puts "max capacitance violations: [sta::max_capacitance_violation_count]"
}
rdc_parasitics
rdc_constraints

# Starting state, for the incremental route and the change count (flow/eco_route.tcl)
set signatures [rdc_net_signatures $block]
set macros {}
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {[[$inst getMaster] isBlock]} { lappend macros $inst [list [$inst getLocation] [$inst getOrient]] }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc rdc_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc rdc_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }
}

# A clock buffer NAME on NET, driving LOADS from a new net NAME_net, at X Y
proc rdc_fix_buffer {block master_name name net loads x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Register clock pins (flip-flops, not clock gates or macros) whose clock
# transition at the slow corner is over TRIGGER ns, by driving instance. At
# 0.21 ns at ss this takes every driver whose registers were over 150 ps at
# tt on the A of commit b32e444 (tt to ss is about 1 to 1.6 on these nets).
proc rdc_slow_clock_groups {block trigger} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    if {[get_property [get_pins [$clk getName]] slew_max] <= $trigger} continue
    set driver [rdc_driver [$clk getNet]]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] $clk
  }
  return $groups
}

proc rdc_group_state {registers} {
  set sum 0.0
  set slew 0.0
  foreach iterm $registers {
    set pin [get_pins [$iterm getName]]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  list [expr {$sum / [llength $registers]}] $slew
}

# Clock transition: each group's registers get a clock buffer as their driver
# (a delay cell that drove them stays ahead of it) and the cells are then
# picked, driver and the cell ahead together, so that the registers' clock
# transition at ss is within SLEW ns and their mean arrival stays nearest
# where it was: the port-skew schedule of the earlier passes holds. The cell
# ahead may be a small clock buffer, for groups that need less delay than the
# shortest delay cell gives. A group without a cell ahead gets one only where
# that brings it nearer: in a first try, groups that the stronger driver made
# 0.1 ns early got the shortest delay cell and came out 0.13 to 0.26 ns late.
proc rdc_pick_pair {ahead buffer registers target slew aheads drivers} {
  set db [ord::get_db]
  set best ""
  set best_offset inf
  foreach cell [expr {$ahead eq "" ? [list ""] : $aheads}] {
    if {$cell ne ""} { $ahead swapMaster [$db findMaster sky130_fd_sc_hd__$cell] }
    foreach driver $drivers {
      $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$driver]
      lassign [rdc_group_state $registers] mean worst
      set offset [expr {$mean - $target}]
      if {$worst <= $slew && abs($offset) < abs($best_offset)} {
        set best [list $cell $driver]
        set best_offset $offset
      }
    }
  }
  if {$best eq ""} { set best [list [expr {$ahead eq "" ? "" : [lindex $aheads 0]}] [lindex $drivers end]] }
  lassign $best cell driver
  if {$cell ne ""} { $ahead swapMaster [$db findMaster sky130_fd_sc_hd__$cell] }
  $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$driver]
  return $best_offset
}

proc rdc_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [rdc_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc rdc_fix_clock_transitions {block trigger slew} {
  set drivers {clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
  set aheads {clkbuf_1 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
  set groups [rdc_slow_clock_groups $block $trigger]
  set plans {}
  dict for {name registers} $groups {
    set inst [$block findInst $name]
    set cell [[$inst getMaster] getName]
    lassign [rdc_group_state $registers] mean worst
    if {![string match sky130_fd_sc_hd__clk* $cell]} {
      utl::warn FLW 960 "$name ($cell) drives [llength $registers] registers at up to [format %.3f $worst] ns at ss; not a clock cell, left alone."
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {[string match *clkdlybuf4s* $cell]} {
      # The delay cell stays ahead; a clock buffer drives the registers.
      set sum_x 0
      set sum_y 0
      foreach iterm $registers {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set n [llength $registers]
      set buffer [rdc_fix_buffer $block sky130_fd_sc_hd__clkbuf_4 ${name}_drive $net [rdc_loads $net] \
        [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
      set ahead $inst
    } else {
      set buffer $inst
      set ahead ""
      set upstream [rdc_driver [[$inst findITerm A] getNet]]
      if {$upstream ne "NULL" && [string match *clkdlybuf4s* [[[$upstream getInst] getMaster] getName]] &&
          [llength [rdc_loads [$upstream getNet]]] == 1} {
        set ahead [$upstream getInst]
      }
    }
    lappend plans [list $name $registers $mean $worst $buffer $ahead]
  }
  rdc_parasitics
  foreach plan $plans {
    lassign $plan name registers target worst buffer ahead
    set offset [rdc_pick_pair $ahead $buffer $registers $target $slew $aheads $drivers]
    if {$ahead eq "" && abs($offset) > 0.05} {
      set alone [[$buffer getMaster] getName]
      lassign [$buffer getLocation] x y
      set input [$buffer findITerm A]
      set ahead [rdc_fix_buffer $block sky130_fd_sc_hd__clkbuf_1 ${name}_ahead_fix [$input getNet] [list $input] $x $y]
      set with [rdc_pick_pair $ahead $buffer $registers $target $slew $aheads $drivers]
      if {abs($with) < abs($offset)} {
        set offset $with
      } else {
        rdc_remove_buffer $ahead
        set ahead ""
        $buffer swapMaster [[ord::get_db] findMaster $alone]
      }
    }
    lassign [rdc_group_state $registers] mean worst_now
    utl::info FLW 961 [format "%s: %d registers, %s%s; clock transition %.3f to %.3f ns at ss, mean arrival %+.3f ns from before." \
      $name [llength $registers] [expr {$ahead eq "" ? "" : "[[$ahead getMaster] getName] ahead of "}] [[$buffer getMaster] getName] \
      $worst $worst_now [expr {$mean - $target}]]
  }
  return [llength $plans]
}

# SRAM outputs whose wire carries more than LIMIT fF: the wire comes off, for
# the incremental route to lay again between the pin and its buffer. The
# diodes that its detour needed stay: with six of them taken off in a first
# try, the antenna repair after the detailed route crashed in
# RepairAntennas::setDiodeLoc, on a new diode whose name was already taken.
proc rdc_fix_macro_wires {block limit} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      sta::redirect_string_begin
      report_net -digits 4 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        utl::error FLW 962 "No wire capacitance in report_net of [$net getName]."
      }
      if {$wire * 1000.0 <= $limit} continue
      # The incremental global route lays no new guides for a net whose pins
      # are only connected again, and the detailed route then follows the old
      # detour, so the pins move to a new net that takes the old name.
      set name [$net getName]
      set pins [$net getITerms]
      foreach pin $pins { $pin disconnect }
      odb::dbNet_destroy $net
      set net [odb::dbNet_create $block ${name}_eco]
      foreach pin $pins { $pin connect $net }
      $net rename $name
      utl::info FLW 963 [format "%s: %.1f fF of wire taken off, pins moved to a new net." $name [expr {$wire * 1000.0}]]
      lappend nets $net
    }
  }
  return $nets
}

# Fill out, and the flow's routing settings
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
source $root/flow/route.tcl
rdc_parasitics
rdc_constraints

pin_access
global_route -start_incremental -allow_congestion

rdc_fix_clock_transitions $block 0.21 0.19
set rewired [rdc_fix_macro_wires $block 20.0]

# Hold, with the clock edits in place (RDC_FIX_HOLD_MARGIN ns, 0.05 unless set)
set hold_margin [expr {[info exists ::env(RDC_FIX_HOLD_MARGIN)] ? $::env(RDC_FIX_HOLD_MARGIN) : 0.05}]
rdc_parasitics
rdc_constraints
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose

set changed [rdc_changed_nets $block $signatures $start]
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set routed [llength [lsort -unique [concat [lmap net $changed { $net getName }] [lmap net $rewired { $net getName }]]]]
utl::info FLW 964 "$routed changed nets routed again."
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

set out [open $results/eco_start.tcl w]
puts $out "set start [list $start]"
puts $out "set macro_places [list [lmap {inst place} $macros { list [$inst getName] $place }]]"
close $out
write_db $results/eco_groute.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
