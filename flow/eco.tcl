# Timing ECO on a routed database, first part of a pass: repairs on extracted
# parasitics and an incremental global route
# Usage: RDC_ECO_DB=6_1_fill.odb RDC_ECO_RESULTS=DIR RDC_ECO_REPORTS=DIR RDC_VIEWS=DIR RDC_ECO_SDC=SDC
#   [RDC_ECO_START=eco_start.tcl] [RDC_ECO_MARGINS="SLEW% CAP% HOLD_NS"] [RDC_ECO_CLOCK=1]
#   [RDC_ECO_SETUP=1] [RDC_ECO_MAX_WIRE=UM] [RDC_ECO_ROUTE=incremental]
#   openroad -exit -no_init -threads N flow/eco.tcl
# flow/eco_loop.sh runs it in each pass, then the detailed route. This part
# writes the repaired, globally routed database (eco_groute.odb), its
# constraints, the nets to be given fresh guides (eco_renet.txt) and the
# starting state that changes are counted against (eco_start.tcl): this
# database's own, or the one that RDC_ECO_START names (the first pass's).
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
source $root/flow/eco_nets.tcl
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
# After edits made through the database (the clock steps)
proc rdc_refresh {} { rdc_parasitics }

# Constraints: RDC_ECO_SDC, the stepping's repair constraints (the A flow's
# own, flow/flow.sdc, for A; B's func_b.sdc for B).
#
# The SDC is sourced after the parasitics, as sign-off reads it, so that the
# port budgets count from the register that sign-off picks. The test controls
# are freed as in the flow, so one repair covers both modes.
#
# It is sourced once a session: the port budgets hang on a reference register
# near the mean clock arrival, which an edit can move to another register, and
# OpenSTA can't replace an input delay with a reference pin.
proc rdc_constraints {} {
  if {![info exists ::rdc_constraints_read]} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(RDC_ECO_SDC)]
    set ::rdc_constraints_read 1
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
set slew_limit [rdc_slew_limit]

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
set count_start $start
set count_macros [lmap {inst place} $macros { list [$inst getName] $place }]
# The first pass's state is read inside a procedure: sourced in a namespace,
# its 'set start' would write the global variable of that name instead.
proc rdc_read_start {path} {
  source $path
  return [list $start $macro_places]
}
if {[info exists ::env(RDC_ECO_START)]} {
  lassign [rdc_read_start $::env(RDC_ECO_START)] count_start count_macros
}


# Clock tree (RDC_ECO_CLOCK=1, the A stepping; B keeps A's tree): the port
# registers' clocks toward the tree's mean arrival, then the transition at
# every tree pin, both on this session's parasitics (flow/eco_lib.tcl). The
# window of 0.35 ns leaves 0.15 ns of sign-off's 0.5 ns for the reroute.
if {[info exists ::env(RDC_ECO_CLOCK)] && $::env(RDC_ECO_CLOCK)} {
  set clock_limit [rdc_clock_slew_limit]
  rdc_port_skew_report $block clk_smp 0.5
  rdc_retune_late_delays $block clk_smp 0.35 $clock_limit
  set delays [rdc_delay_early_registers $block clk_smp 0.35]
  rdc_advance_gates $block clk_smp 0.35
  rdc_remove_idle_clock_buffers $block
  rdc_remove_idle_delay_cells $block
  rdc_split_far_clock_sinks $block sky130_fd_sc_hd__clkbuf_16 400
  rdc_parasitics
  # The registers that move up onto a delay cell's output leave the buffer
  # after it idle and hang on the weak cell itself: on the rebuild's first
  # pass, 16 registers on one clkdlybuf4s15_1 saw 0.55 ns at tt. Such cells
  # are tuned with the new ones.
  set tune $delays
  foreach entry [rdc_clock_nets_over $block $clock_limit] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clock_delay_* [$inst getName]] && [lsearch -exact $tune $inst] < 0} { lappend tune $inst }
    }
  }
  rdc_tune_delay_buffers $block clk_smp $tune $clock_limit
  rdc_parasitics
  rdc_port_skew_report $block clk_smp 0.5
}

# Buffers at the SRAMs' outputs that reach far from the pin (RDC_ECO_MACRO_SPAN
# um, 80 unless set: about the 27.6 fF that an SRAM output may drive) and at
# the signal ports (flow/eco_lib.tcl gives the reasons). A shorter span
# buffers more of them: outputs whose capture flop lies within the span can
# still detour through the read channel (up to 126.2 fF on the A of commit
# 339354a), and the check counts such a net as a capacitance miss. The read
# paths have over 3.5 ns of setup slack.
set macro_span [expr {[info exists ::env(RDC_ECO_MACRO_SPAN)] ? $::env(RDC_ECO_MACRO_SPAN) : 80}]
rdc_buffer_macro_outputs $block sky130_fd_sc_hd__buf_4 $macro_span
rdc_buffer_ports $block sky130_fd_sc_hd__buf_2
# Buffers of SRAM outputs that come over 90 % of their capacitance limit on
# this session's parasitics move next to the pin (flow/eco_nets.tcl gives the
# reason); they are legalized with the new cells below.
set pulled [rdc_pull_macro_buffers $block 0.9]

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

# The cells made so far are legalized before the router's pin access sees
# them. Left where the steps put them, at their loads' centre, three clock
# buffers and a delay cell of the rebuild's third pass had no access point
# (DRT-0073), and the incremental route stopped.
set locked [lock_unchanged]
foreach inst $pulled { $inst setPlacementStatus PLACED }
set locked [lmap inst $locked { expr {[lsearch -exact $pulled $inst] >= 0 ? [continue] : $inst} }]
detailed_placement
unlock $locked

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

# An incremental route (RDC_ECO_ROUTE=incremental) keeps the wires of every net
# that the repairs leave alone. Its global route starts after the clock steps:
# started ahead of them, its end crashed in the detailed router's pin access
# (signal 11 in FlexGCWorker::initDesign) on a second pass that removed an idle
# clock buffer. It routes only the nets that change after its start, so nets
# that the steps above made and nothing changed later come out with no route
# (two SRAM output nets on the rebuild's first pass); those are moved to new
# nets below.
if {$incremental} {
  pin_access
  global_route -start_incremental -allow_congestion
}
repair_design -match_cell_footprint -slew_margin $slew_margin -cap_margin $cap_margin

# The nets that still come within 5 % of the constraints' transition limit on
# the extracted parasitics, with a 40 % margin, in up to three rounds: on the
# B of commit 339354a one round took 48 nets (427 pins over) down to 54 pins
# between 1.01 and 1.24 ns. RDC_ECO_MAX_WIRE (um) puts repeaters on those
# nets' long wires.
set max_wire [expr {[info exists ::env(RDC_ECO_MAX_WIRE)] ? $::env(RDC_ECO_MAX_WIRE) : ""}]
for {set round 1} {$round <= 3} {incr round} {
  rdc_parasitics
  rdc_constraints
  if {![rdc_repair_missed_slews $block [expr {0.95 * $slew_limit}] 40 $max_wire]} break
}
# Drivers that the rounds leave on a net over the limit (flow/eco_nets.tcl)
rdc_parasitics
rdc_constraints
rdc_upsize_slow_drivers $block $slew_limit
rdc_parasitics
rdc_constraints
rdc_repeat_at_macro_inputs $block $slew_limit sky130_fd_sc_hd__buf_16

rdc_parasitics
rdc_constraints
# Setup first where asked (RDC_ECO_SETUP=1, the A stepping). Buffer removal
# is left out: on the A of the rebuild after the crossing fix its first move
# merged two nets whose routes the incremental global route could not join,
# and the session stopped on GRT-0703.
if {[info exists ::env(RDC_ECO_SETUP)] && $::env(RDC_ECO_SETUP)} {
  repair_timing -setup -setup_margin 0.05 -match_cell_footprint -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# Nets still over the limit after the repairs have detoured wires, which
# sizing can't mend: they are routed again on fresh guides (flow/eco_renet.tcl).
rdc_parasitics
rdc_constraints
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[get_property [get_pins [$iterm getName]] slew_max] > 0.95 * $slew_limit} { lappend detoured [$net getName]; break }
  }
}
# Drivers still over their capacitance limit too: an SRAM output of the
# rebuild's first pass drove 0.19 pF for 0.03 pF through a 44 um connection to
# its buffer, so its route had detoured.
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set drivers [string map {\\ {}} [$iterm getName]] [$net getName] }
  }
}
# An input port drives its net too: on the rebuild with the clock
# distribution, pat_in[26] was over the capacitance limit that its driving
# cell sets, on a net whose first route had detoured.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  dict set drivers [$bterm getName] [$net getName]
}
foreach row [rdc_limit_misses capacitance] {
  set pin_name [lindex $row 0]
  if {![dict exists $drivers $pin_name]} { utl::error FLW 954 "Capacitance report names $pin_name, which drives no signal net." }
  set name [dict get $drivers $pin_name]
  if {[lsearch -exact $detoured $name] < 0} { lappend detoured $name }
}
utl::info FLW 953 "[llength $detoured] nets still over [expr {0.95 * $slew_limit}] ns or over their capacitance limit get fresh guides: $detoured"
# Those nets lose their antenna diodes; the antenna repair after the detailed
# route (flow/eco_detail.tcl) puts back the ones that the new route needs.
# Otherwise each route of a net leaves its own diodes on it, and on a long
# SRAM address net their load at the far end of the wire raises its
# transition.
set stale {}
foreach name $detoured {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} { lappend stale $inst }
  }
}
foreach inst [lsort -unique $stale] { odb::dbInst_destroy $inst }
utl::info FLW 913 "[llength [lsort -unique $stale]] antenna diodes taken off the nets that get fresh guides."
foreach object $held { $object setDoNotTouch 0 }

set locked [lock_unchanged]
detailed_placement
unlock $locked
check_placement -verbose

# Routing
#
# The incremental route keeps the wires of every net that the repairs leave
# alone, so that the stepping adds no diodes on nets that it leaves alone
# (a full route of B on the A of commit 0dac05b added 2,267 cells, most of
# them diodes: 5.24 % against the 2 % allowed). Antennas are repaired after
# the detailed route (flow/eco_detail.tcl).
if {$incremental} {
  set changed [rdc_changed_nets $block $signatures $start]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach name $detoured {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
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
# A net that still has neither wire nor guide (one that came in unrouted) is
# moved to a new net as well, which the router then routes.
set unrouted [lmap net [rdc_unrouted_nets $block] { expr {[llength [$net getGuides]] ? [continue] : [$net getName]} }]
utl::info FLW 992 "[llength $unrouted] nets with neither wire nor guide get new ones: $unrouted"
set out [open $reports/eco_renet.txt w]
foreach name [lsort -unique [concat $detoured $unrouted]] { puts $out "always $name" }
close $out

estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
puts "max slew violations: [sta::max_slew_violation_count]"

# The detailed route runs in sessions of its own (flow/detail_route.sh).
set out [open $results/eco_start.tcl w]
puts $out "set start [list $count_start]"
puts $out "set macro_places [list $count_macros]"
close $out
rdc_clear_lone_nets $block
write_db $results/eco_groute.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
