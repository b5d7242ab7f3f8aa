# Run record 2026-12-27-clock-distribution: clock-network transition, register clock arrival and slack of a
# clock-stage database at one corner on placement estimates.
# Used with: RDC_ROOT=$PWD RDC_DB=... RDC_SDC=.../4_cts.sdc RDC_VIEWS=build/flow/views RDC_CORNER=ss|tt|ff
#   openroad -exit -no_init runs/2026-12-27-clock-distribution.tcl
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set corner $::env(RDC_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
foreach view [glob $::env(RDC_VIEWS)/*.lib] { read_liberty $view }
read_db $::env(RDC_DB)
set ::clock_tree_built 1
read_sdc $::env(RDC_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Clock-network pins over 0.2 ns
set over {}
set count 0
set worst 0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$slew > 0.2} { lappend over [list [get_full_name $pin] $slew] }
}
puts [format "CLOCK %s %d clock pins, %d over 0.2 ns, worst %.3f ns at %s" $corner $count [llength $over] $worst $worst_pin]
foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] { puts "CLOCK $corner over $item" }

# Register clock arrival by clock, clock gates left out
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![sta::is_clock $pin]} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL" || [string match *dlclkp* [get_name $cell]]} continue
    if {$name ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
  }
  set arrivals [lsort -real $arrivals]
  set n [llength $arrivals]
  if {!$n} continue
  puts [format "CLOCK %s %s arrival over %d registers: min %.3f p10 %.3f median %.3f p90 %.3f max %.3f ns" $corner $name $n \
    [lindex $arrivals 0] [lindex $arrivals [expr {$n / 10}]] [lindex $arrivals [expr {$n / 2}]] \
    [lindex $arrivals [expr {$n * 9 / 10}]] [lindex $arrivals end]]
}

sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
puts "CLOCK $corner [join [split [string trim [sta::redirect_string_end]] \n] {; }]"

# Cells that drive clock nets, by master
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    dict incr cells [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
}
puts "CLOCK $corner drivers of clock nets: [lsort -stride 2 -index 0 $cells]"
