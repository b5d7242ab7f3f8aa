# Hand-off views of the routed block: the abstract LEF, or the timing model of one corner
#
# Usage: RDC_VIEW=lef|slow|typical|fast RDC_DB=6_final.odb RDC_SPEF=6_final.spef RDC_OUT=DIR \
#   [RDC_SDC=constraints/func_b.sdc] [RDC_LIBRARY=oruro_rdc_b] openroad -exit -no_init flow/handoff.tcl
# Each corner is written in a session of its own. With several corners loaded,
# the fast model takes the slow clock-to-output and hides hold misses at the top.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDC_ROOT) $root
set view $::env(RDC_VIEW)
set out $::env(RDC_OUT)
set sdc [expr {[info exists ::env(RDC_SDC)] ? $::env(RDC_SDC) : "$root/constraints/func.sdc"}]
set library [expr {[info exists ::env(RDC_LIBRARY)] ? $::env(RDC_LIBRARY) : "oruro_rdc"}]
file mkdir $out
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

if {$view eq "lef"} {
  read_db $::env(RDC_DB)
  write_abstract_lef -bloat_occupied_layers $out/oruro_rdc.lef
  exit
}

read_liberty $cells/[dict get $corners $view].lib
read_liberty [glob $root/build/flow/views/*.lib]
read_db $::env(RDC_DB)
# As sign-off reads them: parasitics first, then the constraints with the
# built tree, so that the clocks are propagated and the port budgets count
# from the tree's mean arrival.
read_spef $::env(RDC_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# The integrator's own drivers apply at the top, so the model leaves them out.
set_drive 0 [all_inputs]
write_timing_model -library_name ${library}_$view $out/oruro_rdc_$view.lib
