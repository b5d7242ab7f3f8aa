# Hand-off views of the routed block: the abstract LEF, the timing model of one corner, or the constraints of one mode
#
# Usage: RDC_VIEW=lef|slow|typical|fast|func|shift RDC_DB=6_final.odb RDC_SPEF=6_final.spef RDC_OUT=DIR \
#   [RDC_STEPPING=_b] [RDC_LIBRARY=oruro_rdc_b] openroad -exit -no_init flow/handoff.tcl
# RDC_STEPPING picks the constraint files (constraints/func_b.sdc and shift_b.sdc for B).
# Each corner is written in a session of its own. With several corners loaded,
# the fast model takes the slow clock-to-output and hides hold misses at the top.
set root [file normalize [file join [file dirname [info script]] ..]]
set ::env(RDC_ROOT) $root
set view $::env(RDC_VIEW)
set out $::env(RDC_OUT)
set stepping [expr {[info exists ::env(RDC_STEPPING)] ? $::env(RDC_STEPPING) : ""}]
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

# Mode constraints are written at the slow corner, where the port budgets' mean
# clock arrival is picked, as sign-off picks it.
set mode [expr {$view in {func shift} ? $view : "func"}]
set corner [expr {$view in {func shift} ? "slow" : $view}]
read_liberty $cells/[dict get $corners $corner].lib
read_liberty [glob $root/build/flow/views/*.lib]
read_db $::env(RDC_DB)

# As sign-off reads them: parasitics first, then the constraints with the
# built tree, so that the clocks are propagated and the port budgets count
# from the tree's mean arrival.
read_spef $::env(RDC_SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$mode$stepping.sdc

# The constraints with every port budget resolved to its reference register
if {$view in {func shift}} {
  write_sdc -no_timestamp $out/oruro_rdc_$mode.sdc
  exit
}

# The integrator's own drivers apply at the top, so the model leaves them out.
set_drive 0 [all_inputs]
write_timing_model -library_name ${library}_$view $out/oruro_rdc_$view.lib
