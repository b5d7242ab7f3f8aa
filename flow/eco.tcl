# B stepping: timing ECO on the routed A database
# Usage: RDC_ECO_DB=6_final.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   openroad -exit -no_init -threads N flow/eco.tcl
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)
file mkdir $results $reports

# Corners
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [glob $::env(RDC_VIEWS)/*.lib]
define_corners slow fast
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views] { read_liberty -corner slow $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views] { read_liberty -corner fast $lib }

read_db $::env(RDC_ECO_DB)
set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Parasitics per corner
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # Extraction runs in a session of its own (flow/extract.tcl gives the reason).
  exec env RDC_DB=$::env(RDC_ECO_DB) RDC_SPEF_DIR=$reports openroad -exit -no_init \
    -log $reports/eco_extract.log $root/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} { read_spef -corner $corner $reports/eco_start_$corner.spef }
} else {
  utl::warn FLW 970 "No detailed routing in the database; parasitics are estimated from placement."
  estimate_parasitics -placement
}

# Constraints: B's by default; RDC_ECO_SDC names another, such as the A
# flow's own (flow/flow.sdc) for the last repairs of A on its routed database.
#
# The SDC is sourced after the parasitics, as sign-off reads it, so that the
# port budgets count from the register that sign-off picks. The test controls
# are freed as in the flow, so one repair covers both modes.
set ::clock_tree_built 1
if {[info exists ::env(RDC_ECO_SDC)]} {
  source $::env(RDC_ECO_SDC)
} else {
  source $root/constraints/func_b.sdc
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {!$routed} { estimate_parasitics -placement }
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

# Frozen objects
set macros {}
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {[[$inst getMaster] isBlock]} { lappend macros $inst [list [$inst getLocation] [$inst getOrient]] }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The tree's nets and buffers get dont_touch for the repairs only, because
# antenna repair must be free to put diodes on clock nets. Clock gates stay
# free too, since a dont_touch gate also bars buffering of its enable net
# (RSZ-3006).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tree 1
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && ([$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK")} { set tree 0 }
    }
    if {$tree} { lappend held [$iterm getInst] }
  }
}
set held [lmap object $held { expr {[$object isDoNotTouch] ? [continue] : $object} }]
foreach object $held { $object setDoNotTouch 1 }

# Fill out
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

source $root/flow/route.tcl
# The flow's incremental reroutes stopped on congestion (GRT-0232) on this
# design; with -allow_congestion the reroute finishes and what it leaves is
# in eco_congestion.rpt and the detailed router's DRC count.
global_route -start_incremental -allow_congestion

# Repairs
repair_design -match_cell_footprint
repair_timing -hold -hold_margin 0.02 -match_cell_footprint
foreach object $held { $object setDoNotTouch 0 }

# Only new and resized cells may move. Every other cell is locked around
# each legalization and set back to its own status afterwards.
proc lock_unchanged {} {
  global block start
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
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

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose

# Wires of changed cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Wires that the repairs edited in place. On the first routed A a net
# left with a diagonal met1 piece stopped detailed routing (DRT-1010 on
# net7152), so every signal wire with a step in both x and y is taken off and
# routed again.
proc rdc_diagonal_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { return 0 }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
        return 1
      }
      set previous $point
    } else {
      set previous {}
    }
  }
}
proc rdc_remove_diagonal_wires {block} {
  set diagonal {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[rdc_diagonal_wire [$net getWire]]} {
      odb::dbWire_destroy [$net getWire]
      lappend diagonal [$net getName]
    }
  }
  utl::info FLW 975 "[llength $diagonal] wires with a diagonal piece taken off: [lrange $diagonal 0 9]"
}
rdc_remove_diagonal_wires $block

global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Antenna diodes still push locked neighbours aside. On a global-routed copy
# of the clock-tree database, whose antennas had never been repaired, 11,453
# diodes moved 281 unchanged cells, so moves are counted after the last
# repair. Without the lock the same copy stopped on congestion (GRT-0232).
set locked [lock_unchanged]
# RDC_ECO_ANTENNAS=0 leaves antennas as they are: on the first routed A the
# flow's repair of 918 nets put 3,810 diodes in and the reroute had not
# converged after 45 minutes (runs record 2026-12-24-first-route).
set antennas [expr {![info exists ::env(RDC_ECO_ANTENNAS)] || $::env(RDC_ECO_ANTENNAS)}]
if {$antennas} { repair_antennas -iterations 5 -ratio_margin 30 }
unlock $locked
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

# Detailed routing
#
# Rerouted long nets can break the antenna rule again, so repair and route
# are repeated until it holds, three rounds at most.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
# The first ECO run still met DRT-1010 here: the wire is edited after the
# check above, so it is made again just before routing.
rdc_remove_diagonal_wires $block
# An incremental detailed route can stop on a pin without an access point
# on an untouched net (DRT-1231; the first A ECO stopped so on a reset pin
# in the register file). The design is then routed afresh on the same
# placement: every signal wire off, a full global route, a full detailed
# route.
if {[catch {detailed_route {*}$route_args} message]} {
  utl::warn FLW 976 "Incremental detailed route stopped ($message); routing afresh."
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -congestion_iterations 60 -allow_congestion -congestion_report_file $reports/eco_congestion_full.rpt
  detailed_route {*}$route_args
}
for {set round 0} {$antennas && $round < 3 && [check_antennas]} {incr round} {
  set locked [lock_unchanged]
  repair_antennas
  unlock $locked
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
density_fill -rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
global_connect

# Changes against A
#
# The shares count instances with a signal pin (macros included, fill and
# taps not), against 2 % added or resized and 1 % moved.
set report [open $reports/eco_changes.txt w]
set counts {added 0 resized 0 moved 0 removed 0}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {[$master isFiller] || !$signal} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts $report "added $name [$master getName]"
    dict incr counts added
    continue
  }
  incr instances
  lassign [dict get $start $name] was_master was_location was_orient
  if {$was_master ne [$master getName]} {
    puts $report "resized $name $was_master [$master getName]"
    dict incr counts resized
  }
  if {$was_location ne [$inst getLocation] || $was_orient ne [$inst getOrient]} {
    puts $report "moved $name $was_location $was_orient to [$inst getLocation] [$inst getOrient]"
    dict incr counts moved
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    puts $report "removed $name"
    dict incr counts removed
  }
}
set instances [expr {$instances + [dict get $counts removed]}]
set change_pct [expr {100.0 * ([dict get $counts added] + [dict get $counts resized]) / $instances}]
set move_pct [expr {100.0 * [dict get $counts moved] / $instances}]
set summary [format "%s of %d instances: %.2f %% added or resized, %.2f %% moved" $counts $instances $change_pct $move_pct]
puts $report $summary
close $report
utl::info FLW 971 "ECO changes: $summary"
if {$change_pct > 2.0 || $move_pct > 1.0} {
  utl::warn FLW 973 "The ECO is over its allowance of 2 % added or resized and 1 % moved."
}

foreach {inst place} $macros {
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    utl::error FLW 972 "Macro [$inst getName] moved from $place."
  }
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
