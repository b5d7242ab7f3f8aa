# Timing ECO on a routed database, first part: repairs on extracted parasitics
# and a new global route
# Usage: RDC_ECO_DB=6_final.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR
#   openroad -exit -no_init -threads N flow/eco.tcl
# flow/eco.sh runs it, then the detailed route (flow/eco_route.tcl). This part
# writes the repaired, globally routed database (eco_groute.odb), its
# constraints and the starting state of every instance (eco_start.tcl).
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(RDC_ECO_RESULTS)
set reports $::env(RDC_ECO_REPORTS)
file mkdir $results $reports

# Corners
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views [glob $::env(RDC_VIEWS)/*.lib]
#
# The typical corner is repaired too: on the first rerouted A, hold missed by
# 98 ps at tt while ss and ff missed by 33 and 69 ps.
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

# Parasitics per corner
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  # Extraction runs in a session of its own (flow/extract.tcl gives the reason).
  exec env RDC_DB=$::env(RDC_ECO_DB) RDC_SPEF_DIR=$reports openroad -exit -no_init \
    -log $reports/eco_extract.log $root/flow/extract.tcl >@ stdout 2>@ stderr
} else {
  utl::warn FLW 970 "No detailed routing in the database; parasitics are estimated from placement."
}

# Placement estimates first, then the extracted parasitics over them: the nets
# that the repairs make or change are estimated afresh from placement, while
# the others keep their extracted values. With the extracted parasitics alone,
# every new net had none (EST-0027: wire load models), so that a repair buffer
# of the first A, load_slew10554 (buf_1), was left on 1.6 mm of scan wire with
# a 4.3 ns transition at sign-off. The estimates are made again after the
# edits below, since the resizer refuses to start on nets that changed after
# them (EST-0104); a changed net then keeps its extracted values as far as
# its old pins go.
proc rdc_parasitics {} {
  global routed reports
  estimate_parasitics -placement
  if {$routed} {
    foreach corner {slow typical fast} { read_spef -corner $corner $reports/eco_start_$corner.spef }
  }
}

# Constraints: B's by default; RDC_ECO_SDC names another, such as the A
# flow's own (flow/flow.sdc) for the last repairs of A on its routed database.
#
# The SDC is sourced after the parasitics, as sign-off reads it, so that the
# port budgets count from the register that sign-off picks. The test controls
# are freed as in the flow, so one repair covers both modes.
proc rdc_constraints {} {
  global root
  set ::clock_tree_built 1
  if {[info exists ::env(RDC_ECO_SDC)]} {
    uplevel #0 [list source $::env(RDC_ECO_SDC)]
  } else {
    uplevel #0 [list source $root/constraints/func_b.sdc]
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  report_tns
  report_worst_slack -max
  report_worst_slack -min
  puts "max slew violations: [sta::max_slew_violation_count]"
}
rdc_parasitics
rdc_constraints

# Frozen objects, and the pins of every net for an incremental route
set incremental [expr {[info exists ::env(RDC_ECO_ROUTE)] && $::env(RDC_ECO_ROUTE) eq "incremental"}]
if {$incremental} { set signatures [rdc_net_signatures $block] }
set macros {}
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  if {[[$inst getMaster] isBlock]} { lappend macros $inst [list [$inst getLocation] [$inst getOrient]] }
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# A clock buffer at each clock port whose net runs far (flow/eco_lib.tcl), ahead
# of the clock steps below, which read the arrivals behind it
rdc_buffer_clock_ports $block sky130_fd_sc_hd__clkbuf_16 200

# Clock steps (flow/eco_lib.tcl): leaf nets over 400 um split under clock
# buffers, then the port registers' clocks toward the tree's mean arrival.
# RDC_ECO_BALANCE gives the window (ns at ss) past which an early port
# register gets a delay buffer and a late one moves its clock gate. make eco-a
# sets 0.25 on its first pass and 0.35 on its second, which reads the routed
# first pass; B leaves the tree alone.
if {[info exists ::env(RDC_ECO_BALANCE)] && $::env(RDC_ECO_BALANCE) ne ""} {
  set window [lindex $::env(RDC_ECO_BALANCE) 0]
  rdc_split_long_clock_nets $block sky130_fd_sc_hd__clkbuf_8 400
  rdc_flops_to_leaves $block
  rdc_parasitics
  rdc_port_skew_report $block clk_smp 0.5
  set delays [rdc_delay_early_registers $block clk_smp $window]
  rdc_advance_gates $block clk_smp $window
  rdc_remove_idle_clock_buffers $block
  rdc_parasitics
  rdc_tune_delay_buffers $block clk_smp $delays 0.25
  rdc_port_skew_report $block clk_smp 0.5
}

# Buffers at the SRAMs' outputs that reach far from the pin (RDC_ECO_MACRO_SPAN
# um, 80 unless set: about the 27.6 fF that an SRAM output may drive) and at
# the signal ports (flow/eco_lib.tcl gives the reasons). make eco-a buffers
# every SRAM output (span 0): ten outputs of the A of commit 339354a had their
# capture flop within 80 um, but routes that detoured through the read
# channel, up to 126.2 fF. The read paths have over 3.5 ns of setup slack.
set macro_span [expr {[info exists ::env(RDC_ECO_MACRO_SPAN)] ? $::env(RDC_ECO_MACRO_SPAN) : 80}]
rdc_buffer_macro_outputs $block sky130_fd_sc_hd__buf_4 $macro_span
rdc_buffer_ports $block sky130_fd_sc_hd__buf_2

# The tree's nets and buffers get dont_touch for the repairs only, because
# antenna repair must be free to put diodes on clock nets. Clock gates stay
# free too, since a dont_touch gate also bars buffering of its enable net
# (RSZ-3006).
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

# Fill out
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }

source $root/flow/route.tcl

# Repairs
#
# RDC_ECO_MARGINS gives the transition and capacitance margins (%) and the
# hold margin (ns); 0, 0 and 0.02 unless set. make eco-a sets 0, 0 and 0.1:
# with 0.05 the A of commit 0dac05b missed hold by 22 to 158 ps after the new
# route, whose clock wires are not those that the repair was timed on. Transition and
# capacitance margins of 50 % and 20 % were tried there and made things worse
# after the new route (3,450 resized and 677 buffers; setup -1.229 ns at ss
# and 866 transition misses, against +0.472 ns and 87 without them).
lassign [expr {[info exists ::env(RDC_ECO_MARGINS)] ? $::env(RDC_ECO_MARGINS) : {0 0 0.02}}] \
  slew_margin cap_margin hold_margin
# Parasitics and constraints again over the edited nets, right before the
# repairs (fill removal and flow/route.tcl touch nets too)
rdc_parasitics
rdc_constraints

# An incremental route (RDC_ECO_ROUTE=incremental, for B) keeps the wires of
# every net that the repairs leave alone. Its global route starts here.
if {$incremental} {
  pin_access
  global_route -start_incremental -allow_congestion
}
repair_design -match_cell_footprint -slew_margin $slew_margin -cap_margin $cap_margin

# The nets that still come within 5 % of the constraints' transition limit on
# the extracted parasitics (RDC_ECO_SLEW_LIMIT ns, B's 1.0 unless set), with a
# 40 % margin, in up to three rounds: on the B of commit 339354a one round
# took 48 nets (427 pins over) down to 54 pins between 1.01 and 1.24 ns.
# RDC_ECO_MAX_WIRE (um) puts repeaters on those nets' long wires.
set slew_limit [expr {[info exists ::env(RDC_ECO_SLEW_LIMIT)] ? $::env(RDC_ECO_SLEW_LIMIT) : 1.0}]
set max_wire [expr {[info exists ::env(RDC_ECO_MAX_WIRE)] ? $::env(RDC_ECO_MAX_WIRE) : ""}]
for {set round 1} {$round <= 3} {incr round} {
  rdc_parasitics
  rdc_constraints
  if {![rdc_repair_missed_slews $block [expr {0.95 * $slew_limit}] 40 $max_wire]} break
}

rdc_parasitics
rdc_constraints
# Setup first where asked (RDC_ECO_SETUP=1, make eco-a): the clock steps move
# the register file's control gate 0.8 ns earlier, and its enable and scan
# enable paths lose that much.
if {[info exists ::env(RDC_ECO_SETUP)] && $::env(RDC_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint
foreach object $held { $object setDoNotTouch 0 }

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose

# Routing afresh on the repaired placement
#
# An incremental global route of the nets that the repairs touched ended
# with congestion (GRT-0115) on the first routed A: nets that cross the table
# row found the spine and margins full and were routed over the east table
# macro (a met2 guide straight across it), and the incremental detailed route
# stood at 77 shorts with that macro after 30 rounds. The same happened with
# every layer adjustment at 0. The ECO therefore routes the whole design
# again as the flow does: every wire off, the flow's global route (its
# settings from flow/route.tcl), antenna repair on the global routes, and a
# full detailed route in a session of its own (flow/eco_route.tcl). Only
# wires change for the cells that the repairs left alone.
#
# B's route is incremental: only the changed nets lose their wires and are
# routed again, so that the stepping adds no diodes on nets that it leaves
# alone (the full route of B on the A of commit 0dac05b added 2,267 cells,
# most of them diodes: 5.24 % against the 2 % allowed). Its antennas are
# repaired after the detailed route only (flow/eco_route.tcl).
if {$incremental} {
  set changed [rdc_changed_nets $block $signatures $start]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  utl::info FLW 991 "[llength $changed] changed nets routed again."
  # No second pin_access here: after one, the incremental route takes every
  # net as changed and drops every wire.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  pin_access
  global_route -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion \
    -congestion_report_file $reports/eco_congestion.rpt
}

# Antennas on the global routes, with every placed cell locked so that only
# the diodes are legalized, as flow/antenna.tcl does in the flow. With only
# the unchanged cells locked, the repair's own incremental reroute stopped on
# GRT-0232 on the first routed A (5,609 diodes in its first round).
# RDC_ECO_ANTENNAS=0 leaves them out.
set antennas [expr {!$incremental && (![info exists ::env(RDC_ECO_ANTENNAS)] || $::env(RDC_ECO_ANTENNAS))}]
if {$antennas} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -iterations 5 -ratio_margin 30
  unlock $locked
  check_placement -verbose
}
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

# The detailed route runs in sessions of its own (flow/eco_route.tcl), so that
# it can be run again from this database (flow/eco.sh gives the reason).
set out [open $results/eco_start.tcl w]
puts $out "set start [list $start]"
puts $out "set macro_places [list [lmap {inst place} $macros { list [$inst getName] $place }]]"
close $out
write_db $results/eco_groute.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
