# After global route: antenna repair on the global routes, then slack and the check
#
# Every repair on global-route parasitics reroutes the nets it changes with
# an incremental global route, and on this design that route stopped the run
# each time (GRT-0232): after the flow's own repair (277 buffers), and inside
# repair_design when called here, although the first route had no overflow
# (runs record 2026-12-24-global-route). The flow's timing repair is skipped
# (SKIP_INCREMENTAL_REPAIR); the design keeps the repair made after the
# clock tree, and what is left is repaired on the routed database.
#
# Antennas are repaired here, with every placed cell locked so that only the
# diodes are legalized: without the lock, the diodes pushed cells aside and
# the incremental reroute stopped on GRT-0232; with it, a trial on a global-
# routed copy of the clock-tree database finished. The ratio margin of 30 %
# leaves room for the detailed routes, which run longer than the global ones.
# The first routed database had no repair and 918 nets over the ratio at
# sign-off; the stock repair after detailed routing (3,810 diodes) did not
# converge (runs record 2026-12-24-first-route). The SRAM LEF copy gives every
# macro input a gate area, so nets into the macros count too.
set block [ord::get_db_block]
utl::info FLW 981 "Nets over the antenna ratio before repair: [check_antennas]"
proc rdc_lock_placed {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Clock nets first
#
# The repair reroutes every net that it gives a diode, and a reroute late in
# the repair finds the channels full: a clock leaf net 50 um across came back
# as a loop of about 640 um (0.14 pF), and its pins reached 0.436 ns at ss.
# The clock nets are therefore repaired on the first route, with every other
# net marked special, which the repair skips. They are then held special
# themselves, so that the repair of the other nets never reroutes them.
set clock_nets {}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets $net } else { lappend signal_nets $net }
}

# The reroute of the diodes' nets may leave some overflow for the detailed
# router, as the first route may (GLOBAL_ROUTE_ARGS): on the rebuild after
# review R3 the first round's 5,774 diodes, beside the SRAM output buffers
# that placement now holds, stopped it on GRT-0232 with a clean first route.
# The repair's own allowance lets it go on; the router's set from outside
# did not reach it.
set locked [rdc_lock_placed $block]
foreach net $signal_nets { $net setSpecial }
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
foreach net $signal_nets { $net clearSpecial }
lappend locked {*}[rdc_lock_placed $block]
set clock_diodes 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr clock_diodes }
  }
}
utl::info FLW 958 "$clock_diodes antenna diodes on [llength $clock_nets] clock nets, repaired ahead of the others."

foreach net $clock_nets { $net setSpecial }
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
foreach net $clock_nets { $net clearSpecial }
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set diodes 0
foreach inst [$block getInsts] {
  if {[string match *diode* [[$inst getMaster] getName]]} { incr diodes }
}
utl::info FLW 982 "$diodes antenna diodes in the design."

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations: [sta::max_slew_violation_count]"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
