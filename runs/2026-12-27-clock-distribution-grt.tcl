# Run record 2026-12-27-clock-distribution: given as POST_GLOBAL_ROUTE_TCL to the flow's do-5_1_grt, it runs the
# flow's own hook, writes the global-route parasitics as SPEF for tests/physical/clock_slew.tcl and lists the
# endpoints near or under 0 in the same session.
# Used with: make -f $FLOW_HOME/Makefile ... POST_GLOBAL_ROUTE_TCL=$PWD/runs/2026-12-27-clock-distribution-grt.tcl
#   RDC_GR_SPEF=DIR/global.spef do-5_1_grt
source $::env(RDC_ROOT)/flow/antenna.tcl
estimate_parasitics -global_routing -spef_file $::env(RDC_GR_SPEF)

# Endpoints under 0.1 ns in the same session, ten per group
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.1
report_checks -path_delay max -fields {slew cap} -digits 3
report_checks -path_delay min -fields {slew cap} -digits 3
