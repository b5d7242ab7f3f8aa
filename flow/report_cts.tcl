# Timing after the clock tree in the functional mode at one corner, with budgets from the tree
# Usage: CORNER=ss_100C_1v60 openroad -exit -no_init flow/report_cts.tcl
set corner $::env(CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db build/flow/results/sky130hd/oruro_rdc/base/4_cts.odb
# The port budgets take the mean arrival of the loaded tree, so the
# constraints are read once its wires have parasitics.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "$corner setup WNS [sta::format_time [sta::worst_slack_cmd max] 3] TNS [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "$corner hold WNS [sta::format_time [sta::worst_slack_cmd min] 3] TNS [sta::format_time [sta::total_negative_slack_cmd min] 3]"
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
