# Run record 2026-12-27-clock-distribution: given as POST_GLOBAL_ROUTE_TCL to the flow's do-5_1_grt, it runs the
# flow's own hook and then writes the global-route parasitics as SPEF for tests/physical/clock_slew.tcl.
# Used with: make -f $FLOW_HOME/Makefile ... POST_GLOBAL_ROUTE_TCL=$PWD/runs/2026-12-27-clock-distribution-grt.tcl
#   RDC_GR_SPEF=DIR/global.spef do-5_1_grt
source $::env(RDC_ROOT)/flow/antenna.tcl
estimate_parasitics -global_routing -spef_file $::env(RDC_GR_SPEF)
