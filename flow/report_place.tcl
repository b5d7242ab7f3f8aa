# Placed timing at ss and a global route estimate of congestion
#
# Usage: RDC_REPORT_DB=DATABASE RDC_REPORT_DIR=DIR [RDC_REPORT_SDC=SDC] \
#   openroad -exit -no_init -threads 8 flow/report_place.tcl
# The sign-off functional SDC is the default; parasitics come from
# placement, and the clocks are ideal before the tree.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDC_ROOT) $root
set out $::env(RDC_REPORT_DIR)
file mkdir $out
set sdc [expr {[info exists ::env(RDC_REPORT_SDC)] ? $::env(RDC_REPORT_SDC) : "$root/constraints/func.sdc"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [glob $root/build/flow/views/*.lib]
read_db $::env(RDC_REPORT_DB)
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Timing at ss
report_tns > $out/tns.rpt
report_wns > $out/wns.rpt
report_worst_slack -max > $out/worst_setup.rpt
report_worst_slack -min > $out/worst_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $out/setup_ends.rpt
# Transition and capacitance misses from the full listing (flow/eco_nets.tcl
# gives the reason), fanout from the violator report
source $root/flow/eco_nets.tcl
set report [open $out/electrical.rpt w]
foreach kind {slew capacitance} {
  foreach row [rdc_limit_misses $kind] { puts $report "max $kind: [join [lrange $row 0 3] { }]" }
}
close $report
report_check_types -max_fanout -violators >> $out/electrical.rpt
puts "setup: [sta::format_time [sta::worst_slack_cmd max] 3] ns worst, [sta::format_time [sta::total_negative_slack_cmd max] 3] ns total"
puts "hold:  [sta::format_time [sta::worst_slack_cmd min] 3] ns worst"

# Congestion estimate
source $root/flow/route.tcl
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
write_db $out/global_route.odb
