# After global route: slack on the global routes and the antenna check
#
# Every repair on global-route parasitics reroutes the nets it changes with
# an incremental global route, and on this design that route stopped the run
# each time (GRT-0232): after the flow's own repair (277 buffers), and inside
# repair_design when called here, although the first route had no overflow
# (runs record 2026-12-24-global-route). The flow's repair is skipped
# (SKIP_INCREMENTAL_REPAIR); the design keeps the repair made after the
# clock tree, and what is left is repaired on the routed database. Antennas
# are only checked here (flow/config.mk gives the reason); the SRAM LEF copy
# gives every macro input a gate area, so nets into the macros count too.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
puts "max slew violations: [sta::max_slew_violation_count]"
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
