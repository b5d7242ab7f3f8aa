# After the first global route: repair on its parasitics, then route again
#
# The flow's own repair at this stage reroutes the changed nets with an
# incremental global route, which stopped the run twice on this design
# (GRT-0232) although the first route had no overflow (runs record
# 2026-12-24-global-route). The flow's repair is skipped
# (SKIP_INCREMENTAL_REPAIR) and done here instead, and the whole design is
# routed again with the stage's own arguments. Antennas are repaired after
# detailed routing, where the flow repeats repair and routing up to five
# times; the SRAM LEF copy gives every macro input a gate area, so nets into
# the macros are repaired too.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
