# Misses of an ECO pass's routed database in one mode, on its extracted parasitics
# Usage: RDC_DB=6_1_fill.odb RDC_SPEF_DIR=DIR RDC_SDC=SDC RDC_VIEWS=DIR RDC_CHECK_OUT=FILE
#   openroad -exit -no_init flow/eco_check.tcl
# Appends one line to RDC_CHECK_OUT: the mode's SDC, then the worst setup and
# hold slack (ns) and the counts of setup and hold endpoints, transition and
# capacitance pins, clock nets over the clock-path transition limit, at
# the slow, typical and fast corners together, port registers outside the
# port skew window at the slow corner, and nets with no wire. flow/eco_loop.sh adds the
# router's and the antenna check's counts and decides on the next pass.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/setup.tcl
source $root/flow/eco_lib.tcl
source $root/flow/eco_nets.tcl

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [glob $::env(RDC_VIEWS)/*.lib]
define_corners slow typical fast
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views] { read_liberty -corner slow $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__tt_025C_1v80.lib $views] { read_liberty -corner typical $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views] { read_liberty -corner fast $lib }

read_db $::env(RDC_DB)
set block [ord::get_db_block]
foreach corner {slow typical fast} {
  set spef $::env(RDC_SPEF_DIR)/eco_start_$corner.spef
  if {![file exists $spef]} { utl::error FLW 940 "No parasitics at $spef." }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(RDC_SDC)
set clock_limit [rdc_clock_slew_limit]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
# Transition and capacitance misses from the full listing, which judges a
# slack as sign-off does (flow/eco_nets.tcl gives the reason), each printed
set slew_misses [rdc_limit_misses slew]
set cap_misses [rdc_limit_misses capacitance]
foreach row $slew_misses {
  lassign $row pin limit value
  utl::info FLW 924 [format "Transition at %s %.3f ns, over %.3f ns." $pin $value $limit]
}
foreach row $cap_misses {
  lassign $row pin limit value
  utl::info FLW 925 [format "Capacitance at %s %.2f fF, over %.2f fF." $pin [expr {$value * 1000}] [expr {$limit * 1000}]]
}
set slew_count [llength $slew_misses]
set cap_count [llength $cap_misses]
set clock_over [rdc_clock_nets_over $block $clock_limit]
foreach entry $clock_over {
  lassign $entry net worst
  utl::info FLW 941 [format "Clock net %s at %.3f ns, over %.3f ns." [$net getName] $worst $clock_limit]
}
# Port registers outside sign-off's window round the mean clock arrival of
# all the clock's registers (0.5 ns with macros). The session's arrival
# property gives the latest corner, so this reads the slow corner only, where
# the tree's delays and their spread are largest. The loop counts these, so
# that a pass that leaves port skew out of the window is not taken as clean:
# the rebuild after review R3 ended its loop with 0 misses while sign-off
# found 51 port registers 0.547 ns late.
set skew_count 0
foreach port {clk_smp hclk} {
  set mean [rdc_mean_arrival [rdc_clock_sinks $block $port]]
  foreach clk [rdc_port_clock_pins $block $port] {
    set offset [expr {[rdc_arrival $clk] - $mean}]
    if {abs($offset) > 0.5} {
      incr skew_count
      utl::info FLW 944 [format "Port register %s at %+.3f ns of the %s mean, outside 0.5 ns." [$clk getName] $offset $port]
    }
  }
}
set unrouted [rdc_unrouted_nets $block]
foreach net $unrouted { utl::info FLW 943 "Net [$net getName] has no wire." }
report_worst_slack -max
report_worst_slack -min

set line [format "%s setup %.3f hold %.3f setup_misses %d hold_misses %d slew_misses %d cap_misses %d clock_misses %d skew_misses %d unrouted_misses %d" \
  [file tail $::env(RDC_SDC)] $setup $hold $setup_count $hold_count $slew_count $cap_count [llength $clock_over] $skew_count [llength $unrouted]]
set out [open $::env(RDC_CHECK_OUT) a]
puts $out $line
close $out
utl::info FLW 942 $line
