# Detailed route, antenna check, fill and the count of changes of an ECO pass,
# on the database that flow/eco.tcl wrote
# Usage: RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR
#   openroad -exit -no_init -threads N flow/eco_detail.tcl
# flow/detail_route.sh runs it, and runs it again when the route stops on a
# pin without an access point (DRT-1231).
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)

# Checkpoints: the database after the detailed route and its clean-up
# (eco_droute.odb) and after each antenna round K (eco_antenna_K.odb). A
# pass's route with its three antenna rounds took 6.5 h on the A of the
# rebuild after the crossing fix, longer than a working session. With
# RDC_ECO_RESUME=1 the script starts from the latest checkpoint of the pass
# and goes on with the step after it.
set checkpoint ""
set first_round 1
if {[info exists ::env(RDC_ECO_RESUME)] && $::env(RDC_ECO_RESUME)} {
  for {set round 3} {$round >= 1} {incr round -1} {
    if {[file exists $results/eco_antenna_$round.odb]} {
      set checkpoint $results/eco_antenna_$round.odb
      set first_round [expr {$round + 1}]
      break
    }
  }
  if {$checkpoint eq "" && [file exists $results/eco_droute.odb]} { set checkpoint $results/eco_droute.odb }
}
if {$checkpoint ne ""} {
  utl::info FLW 975 "Resumed from $checkpoint."
  read_db $checkpoint
} else {
  read_db $results/eco_groute.odb
}
set block [ord::get_db_block]
source $root/flow/setup.tcl
source $root/flow/eco_lib.tcl
source $results/eco_start.tcl

# Detailed routing
#
# The rounds are bounded at 30: the first A ECO's route came down to 4
# violations by its 20th round and then spent rounds of three to four minutes
# each on 2 shorts; the nets that are left are routed again below instead.
set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 30 -verbose 1]
if {$checkpoint eq ""} { detailed_route {*}$route_args }

# Violations that the router leaves: the wires of every signal net that the
# report names come off and the route runs again, three rounds at most. On
# the B of the third-pass A, 6 shorts at one SRAM corner stayed through three
# such rounds on the same 10 nets, so each later round also frees the signal
# nets of every standard cell within 4 um (second round) or 8 um (third) of
# a violation. Clock nets and nets of over 16 pins are left alone there.
# These routes stop after 10 rounds: on the A of the rebuild after the
# crossing fix, each started from 20 to 219 violations, was down to its last
# 3 or 4 within 5 rounds and spent the other 25 on them.
proc rdc_drc_nets {report block} {
  set count 0
  set nets {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} { incr count }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {![string match net:* $source]} continue
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return [list $count [dict values $nets] $boxes]
}
proc rdc_nets_near {block boxes margin} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set pad [expr {round($margin * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      if {[$bbox xMax] < $x0 - $pad || [$bbox xMin] > $x1 + $pad} continue
      if {[$bbox yMax] < $y0 - $pad || [$bbox yMin] > $y1 + $pad} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 16} continue
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}
proc rdc_route_clean {report block route_args} {
  for {set round 0} {$round < 3} {incr round} {
    lassign [rdc_drc_nets $report $block] count nets boxes
    if {!$count} return
    if {$round > 0} {
      set names [lmap net $nets { $net getName }]
      foreach net [rdc_nets_near $block $boxes [expr {4.0 * $round}]] {
        if {[$net getName] ni $names} { lappend nets $net }
      }
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::info FLW 983 "$count router violations left; wires of [llength $nets] nets taken off: [lmap net $nets { $net getName }]"
    detailed_route {*}[lreplace $route_args 3 3 10]
  }
}
if {$checkpoint eq ""} {
  rdc_route_clean $reports/eco_route_drc.rpt $block $route_args
  write_db $results/eco_droute.odb
}

# Antennas
#
# The ECO's global route repairs none (flow/eco.tcl gives the reason), so
# they are repaired here on the detailed routes, with every placed cell
# locked so that only the diodes are legalized, and the route runs again over
# the changed nets, three rounds at most. (The stock repair after the flow's
# first detailed route, 3,810 diodes on 918 nets, did not converge in 45
# minutes; this one starts from the nets that the flow's repair on the global
# routes left.)
#
# The ratio margin is 30 % unless RDC_ECO_ANTENNA_MARGIN sets it:
# flow/detail_route.sh runs a round again without margin when the repair
# crashes.
set antenna_margin [expr {[info exists ::env(RDC_ECO_ANTENNA_MARGIN)] ? $::env(RDC_ECO_ANTENNA_MARGIN) : 30}]
for {set round $first_round} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/eco_antennas_$round.log]
  utl::info FLW 985 "Antenna round $round: $violations nets over the ratio."
  if {!$violations} break
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin $antenna_margin
  unlock $locked
  check_placement -verbose
  detailed_route {*}$route_args
  rdc_route_clean $reports/eco_route_drc.rpt $block $route_args
  write_db $results/eco_antenna_$round.odb
}
set antennas [check_antennas -report_file $reports/eco_antennas.log]
utl::info FLW 986 "Antennas after the route: $antennas nets over the ratio."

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

foreach {name place} [concat {*}$macro_places] {
  set inst [$block findInst $name]
  if {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    utl::error FLW 972 "Macro $name moved from $place."
  }
}

write_db $results/6_1_fill.odb
