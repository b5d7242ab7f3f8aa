# B stepping's limits in one B constraint file, as the timer reads it
# Usage: RDC_DB=db.odb RDC_SDC=constraints/func_b.sdc openroad -exit -no_init tests/physical/b_limits.tcl
# The last line is B_LIMITS PASS or FAIL.
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "B_LIMITS FAIL $message"
  exit 1
}

# The B stepping's bars: 60 ps of hold uncertainty on every clock and 1.0 ns
# of transition on the design; setup uncertainty stays at A's 0.4 ns.
set hold_min 0.06
set setup_min 0.4
set slew_max 1.0

if {[catch {
  set database $::env(RDC_DB)
  set sdc [file normalize $::env(RDC_SDC)]
  if {![file isfile $database]} { error "no database at $database" }
  if {![file isfile $sdc]} { error "no SDC at $sdc" }
  set views [glob -nocomplain $root/build/flow/views/*.lib]
  if {![llength $views]} { error "no SRAM Liberty in the flow's views" }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach view $views { read_liberty $view }
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] b_limits.[pid].sdc]
  write_sdc $written
  set lines [split [read [set channel [open $written]]] "\n"]
  close $channel
  file delete $written
} message]} {
  fail "error=[list $message]"
}

# The constraints as written back by the timer
set clocks {}
set hold {}
set setup {}
set slew ""
foreach line $lines {
  if {[regexp {^create_clock -name (\S+)} $line -> name]} { lappend clocks $name }
  if {[regexp {^set_clock_uncertainty -hold ([0-9.]+) (\S+)$} $line -> value name]} { dict set hold $name $value }
  if {[regexp {^set_clock_uncertainty -setup ([0-9.]+) (\S+)$} $line -> value name]} { dict set setup $name $value }
  if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line -> value]} { set slew $value }
}

set misses {}
if {![llength $clocks]} { lappend misses "no clock" }
foreach clock $clocks {
  if {![dict exists $hold $clock] || [dict get $hold $clock] < $hold_min - 1e-9} {
    lappend misses "$clock hold uncertainty [expr {[dict exists $hold $clock] ? [dict get $hold $clock] : {none}}] under $hold_min"
  }
  if {![dict exists $setup $clock] || [dict get $setup $clock] < $setup_min - 1e-9} {
    lappend misses "$clock setup uncertainty [expr {[dict exists $setup $clock] ? [dict get $setup $clock] : {none}}] under $setup_min"
  }
}
if {$slew eq "" || $slew > $slew_max + 1e-9} {
  lappend misses "design transition limit [expr {$slew eq {} ? {none} : $slew}] over $slew_max"
}

foreach miss $misses { puts "B_LIMITS: $miss" }
set summary "sdc=[file tail $sdc] clocks=[join $clocks ,] hold=[dict values $hold] setup=[dict values $setup] max_transition=$slew"
if {[llength $misses]} { fail $summary }
puts "B_LIMITS PASS $summary"
