# B's second pass on B's routed first pass: the transitions that the first
# pass left over B's 1.0 ns limit, repaired on the extracted parasitics of its
# own routes, and hold; only the nets that it changes are routed again
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_START=eco_start.tcl RDC_ECO_RESULTS=DIR
#   RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR [RDC_ECO_MARGINS=...] [RDC_ECO_MAX_WIRE=UM]
#   openroad -exit -no_init -threads N flow/eco_b2.tcl
# flow/eco_b2.sh runs it, then flow/eco_renet.tcl, then the detailed route
# (flow/detail_route.sh) from this folder's eco_groute.odb.
#
# Why: the first pass (flow/eco.tcl) judges the nets that it changes on
# placement estimates, since they have no routes yet. On the first pass of
# commit 5d73d0d the sign-off found 47 pins over 1.0 ns at ss (worst an SRAM
# data input at 1.196 ns and an antenna diode at 1.111 ns) on the routes that
# the pass laid, though its last round had found only 9 nets over 0.95 ns.
#
# RDC_ECO_START is the first pass's record of A's instances (eco_start.tcl):
# it is written again unchanged, so that the change count of the detailed
# route (flow/eco_detail.tcl) stays against A. The changed nets that cross
# the full corner of delay_table[1] after its global route, and those that
# the repairs leave over the limit, are moved to new nets of the same name by
# flow/eco_renet.tcl.
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)
file mkdir $results $reports

# Corners
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [glob $::env(RDC_VIEWS)/*.lib]
define_corners slow typical fast
foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views] { read_liberty -corner slow $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__tt_025C_1v80.lib $views] { read_liberty -corner typical $lib }
foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views] { read_liberty -corner fast $lib }

read_db $::env(RDC_ECO_DB)
source $root/flow/setup.tcl
source $root/flow/eco_lib.tcl
set block [ord::get_db_block]
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# A's instances and macro places from the first pass
source $::env(RDC_ECO_START)
set a_start $start
set a_macro_places $macro_places

# Parasitics extracted in a session of their own (flow/extract.tcl), placement
# estimates under them for the nets that the repairs change (flow/eco.tcl
# gives the reason)
exec env RDC_DB=$::env(RDC_ECO_DB) RDC_SPEF_DIR=$reports openroad -exit -no_init \
  -log $reports/eco_extract.log $root/flow/extract.tcl >@ stdout 2>@ stderr
proc rdc_parasitics {} {
  global reports
  estimate_parasitics -placement
  foreach corner {slow typical fast} { read_spef -corner $corner $reports/eco_start_$corner.spef }
}
proc rdc_constraints {} {
  global root
  set ::clock_tree_built 1
  uplevel #0 [list source $root/constraints/func_b.sdc]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violations: [sta::max_slew_violation_count]"
}
rdc_parasitics
rdc_constraints

# This pass's own starting state, for the nets that it changes
set signatures [rdc_net_signatures $block]
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The clock tree's nets and buffers are held for the repairs, as in flow/eco.tcl.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend held $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set tree 1
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && ([$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK")} { set tree 0 }
    }
    if {$tree} { lappend held [$iterm getInst] }
  }
}
set held [lmap object $held { expr {[$object isDoNotTouch] ? [continue] : $object} }]
foreach object $held { $object setDoNotTouch 1 }

# Fill out, and the flow's routing settings
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
source $root/flow/route.tcl

# The full corner of delay_table[1] is kept out of this pass's global routes,
# as flow/eco_b_reguide.tcl keeps it out of the first pass's (its reason and
# figures). Without this, on the first run of this pass at commit 2aedd6d, the
# repairs' new nets crossed it again, and the detailed route kept one short
# there (1606.02, 1454.79 um, met2) through its last eight rounds and through
# the first clean-up round.
set corner {1600.8 1449.0 1614.6 1469.7}
foreach layer {met1 met2 met3 met4} {
  set_global_routing_region_adjustment $corner -layer $layer -adjustment 1.0
}

pin_access
global_route -start_incremental -allow_congestion

# Transitions within 5 % of 1.0 ns on the extracted parasitics, with a 40 %
# margin and repeaters on wires over RDC_ECO_MAX_WIRE um, up to three rounds;
# then hold with the hold margin of RDC_ECO_MARGINS (0.03 ns unless set)
lassign [expr {[info exists ::env(RDC_ECO_MARGINS)] ? $::env(RDC_ECO_MARGINS) : {0 0 0.03}}] \
  slew_margin cap_margin hold_margin
set max_wire [expr {[info exists ::env(RDC_ECO_MAX_WIRE)] ? $::env(RDC_ECO_MAX_WIRE) : ""}]
for {set round 1} {$round <= 3} {incr round} {
  rdc_parasitics
  rdc_constraints
  if {![rdc_repair_missed_slews $block 0.95 40 $max_wire]} break
}

# Nets that the repair leaves over the limit are routed again on fresh guides
# with the changed nets below. On the first pass of commit 5d73d0d the one net
# left, lanes[5] din0[21], runs from its scan flop (sdfxtp_4, the largest of
# its footprint) 85 um west and 16 um north of the SRAM pin, yet carried
# 187 fF of wire: a detour, which the resizer's long-wire rule does not see
# (it measures wires on placement) and sizing cannot mend.
rdc_parasitics
rdc_constraints
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[get_property [get_pins [$iterm getName]] slew_max] > 0.95} { lappend detoured [$net getName]; break }
  }
}
utl::info FLW 953 "[llength $detoured] nets still over 0.95 ns are routed again: $detoured"

rdc_parasitics
rdc_constraints
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
foreach object $held { $object setDoNotTouch 0 }

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose

# The changed nets lose their wires, and so do the nets that the repairs did
# not touch but that are still over the limit; these are listed in
# eco_renet.txt for flow/eco_renet.tcl, which runs after this session's global
# route, in a session of its own. It moves them to new nets of the same name,
# and with them every net without wires whose guides then cross the full
# corner of delay_table[1] (flow/eco_b_reguide.tcl gives the reason), so that
# the incremental global route lays their guides afresh and keeps them off the
# corner. The other nets keep the guides that this session's global route
# gives them.
#
# Runs of this pass: moving nets here, in the session of the repairs, crashed
# the global route (commit 74f1b59; signal 11 while it made access points for
# the changed instances). With only the detoured net moved (commit 2aedd6d),
# the changed net net7765 kept the first pass's guides round the corner and the
# detailed route kept one short there (commit ed0b785 gave the same). With
# every changed net moved (commit 2ef564c), the route closed, but the new
# guides of delay_table[1].memory.read_data[15], a 210 um net in the channel
# north of the table, ran 500 um north and back (48 guides against 20), and
# sign-off found 448 fF on its driver and 3.6 ns of transition at ss. Choosing
# among the changed nets by their guides (commits 973e023 and e9762dc) missed
# net7765: it had lost its wires in this session without being among the nets
# that the change list names, and kept the first pass's guides.
set changed [rdc_changed_nets $block $signatures $start]
set names [lmap net $changed { $net getName }]
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set out [open $reports/eco_renet.txt w]
foreach name $detoured {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $out "always $name"
}
close $out
utl::info FLW 954 "[llength $names] changed nets routed again; still over the limit: $detoured"
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

set out [open $results/eco_start.tcl w]
puts $out "set start [list $a_start]"
puts $out "set macro_places [list $a_macro_places]"
close $out
write_db $results/eco_groute.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
