# Clock transition at every pin of the clock network, per corner and mode, against the SDC's clock-path limit
# Usage: RDC_DB=db.odb RDC_SPEF_DIR=dir RDC_SDC="func.sdc shift.sdc" RDC_VIEWS=dir openroad -exit -no_init tests/physical/clock_slew.tcl
set script [file normalize [info script]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# One corner and one mode in a session of its own
if {[info exists ::env(RDC_CLOCK_SLEW_CORNER)]} {
  set corner $::env(RDC_CLOCK_SLEW_CORNER)
  set sdc $::env(RDC_CLOCK_SLEW_SDC)
  set mode [file rootname [file tail $sdc]]

  proc fail {message} {
    puts "CLOCK_SLEW $::corner $::mode FAIL $message"
    exit 1
  }

  if {[catch {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach view [glob $::env(RDC_VIEWS)/*.lib] { read_liberty $view }
    read_db $::env(RDC_DB)
    set spef [file join $::env(RDC_SPEF_DIR) $corner.spef]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
  } message]} {
    fail "error=[list $message]"
  }

  # Clock-path limits as the timer holds them
  set written [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_slew.[pid].sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $written
  set limits {}
  foreach line $lines {
    if {![string match "set_max_transition*" $line]} continue
    if {[regexp {^set_max_transition ([0-9.]+) \[current_design\]$} $line]} continue
    if {[regexp {^set_max_transition -clock_path (?:-(rise|fall) )?([0-9.]+) \[get_clocks \{(\S+)\}\]$} $line \
           -> edge value name]} {
      foreach edge [expr {$edge eq "" ? {rise fall} : $edge}] { dict set limits $name $edge $value }
      continue
    }
    fail "unparsed line=[list $line]"
  }
  set clock_limit {}
  foreach clock [all_clocks] {
    set name [sta::get_name $clock]
    if {![dict exists $limits $name rise] || ![dict exists $limits $name fall]} {
      fail "no clock-path transition limit on $name in [file tail $sdc]"
    }
    dict set clock_limit $name [expr {min([dict get $limits $name rise], [dict get $limits $name fall])}]
  }
  if {![dict size $clock_limit]} { fail "no clock in [file tail $sdc]" }

  # The timer's clock network, from the clock ports through buffers and gates to the sinks
  set network {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set network [get_full_name $source] $source }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { dict set network [get_full_name $pin] $pin }
  }
  if {![dict size $network]} { fail "no pin of the clock network found" }

  # Every connected Liberty clock pin must be in it
  set missing {}
  foreach pin [get_pins -hierarchical *] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || ![get_property $port is_clock] || [$pin net] eq "NULL"} continue
    if {![dict exists $network [get_full_name $pin]]} { lappend missing [get_full_name $pin] }
  }
  if {[llength $missing]} {
    fail "[llength $missing] clock pins outside the clock network, first [lindex $missing 0]"
  }

  # Extracted parasitics on every clock net
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [string map {\\ {}} [sta::redirect_string_end]]
  set bare {}
  foreach line [split $unannotated "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set bare $name 1 }
  }
  foreach name [dict keys $network] {
    if {[dict exists $bare $name]} { fail "no extracted parasitics on the clock net of $name" }
  }

  # Kinds of pin
  set counts [dict create port 0 buffer 0 gate 0 register 0 SRAM 0 other 0]
  set kinds {}
  dict for {name pin} $network {
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      set port [$pin liberty_port]
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        set kind SRAM
      } elseif {$port ne "NULL" && [get_property $port is_register_clock]} {
        set kind register
      } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set kind buffer
      } else {
        set kind other
        set others [$instance pin_iterator]
        while {[$others has_next]} {
          set other_port [[$others next] liberty_port]
          if {$other_port ne "NULL" && [get_property $other_port is_clock]} { set kind gate }
        }
        $others finish
      }
    }
    dict incr counts $kind
    dict set kinds $name $kind
  }
  foreach kind {register gate} {
    if {![dict get $counts $kind]} { fail "no $kind clock pin in the clock network" }
  }

  # Slew against the limit of every clock at the pin
  set over {}
  set worst_slew -1
  set worst_name ""
  set kind_worst {}
  set default_limit [tcl::mathfunc::min {*}[dict values $clock_limit]]
  dict for {name pin} $network {
    set slew [get_property $pin slew_max]
    set limit {}
    foreach clock [get_property $pin clocks] { lappend limit [dict get $clock_limit [sta::get_name $clock]] }
    set limit [expr {[llength $limit] ? [tcl::mathfunc::min {*}$limit] : $default_limit}]
    set kind [dict get $kinds $name]
    if {![dict exists $kind_worst $kind] || $slew > [lindex [dict get $kind_worst $kind] 1]} {
      dict set kind_worst $kind [list $name $slew $limit]
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_name $name
      set worst_limit $limit
    }
    if {$slew > $limit + 1e-6} { lappend over [list $name $slew $limit] }
  }

  set over_counts {}
  foreach item $over { dict incr over_counts [dict get $kinds [lindex $item 0]] }
  set count_text [join [lmap {kind count} $counts { if {!$count} continue; format "%d %s" $count $kind }] ", "]
  set over_text [join [lmap {kind count} $over_counts { format "%d %s" $count $kind }] ", "]
  set summary [format "%d pins (%s), worst %.3f ns at %s (%s), limit %.3f ns, %d over" [dict size $network] \
    $count_text $worst_slew $worst_name [dict get $kinds $worst_name] $worst_limit [llength $over]]
  if {[llength $over]} { append summary " ($over_text)" }
  foreach kind [dict keys $counts] {
    if {![dict exists $kind_worst $kind]} continue
    lassign [dict get $kind_worst $kind] name slew limit
    puts [format "CLOCK_SLEW %s %s worst %s %.3f ns (limit %.3f) at %s" $corner $mode $kind $slew $limit $name]
  }
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
    lassign $item name slew limit
    puts [format "CLOCK_SLEW %s %s over %.3f ns (limit %.3f) %s %s" $corner $mode $slew $limit [dict get $kinds $name] $name]
  }
  if {[llength $over]} { fail $summary }
  puts "CLOCK_SLEW $corner $mode PASS $summary"
  exit 0
}

# Driver: one session per corner and mode
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK_SLEW FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}
set database [file normalize [input RDC_DB]]
set spef_dir [file normalize [input RDC_SPEF_DIR]]
set views [file normalize [input RDC_VIEWS]]
set sdc_files [lmap sdc [input RDC_SDC] { file normalize $sdc }]
set ::env(RDC_DB) $database
set ::env(RDC_SPEF_DIR) $spef_dir
set ::env(RDC_VIEWS) $views

set misses {}
if {![file isfile $database]} { lappend misses "no database at $database" }
if {![llength [glob -nocomplain $views/*.lib]]} { lappend misses "no Liberty view in $views" }
foreach sdc $sdc_files {
  if {![file isfile $sdc]} { lappend misses "no SDC at $sdc" }
}
foreach corner $corners {
  if {![file isfile $spef_dir/$corner.spef]} { lappend misses "no parasitics for $corner in $spef_dir" }
}
if {[llength $misses]} {
  foreach miss $misses { puts "CLOCK_SLEW FAIL $miss" }
}

set failed 0
set sessions 0
foreach corner $corners {
  if {![file isfile $spef_dir/$corner.spef]} continue
  foreach sdc $sdc_files {
    if {![file isfile $sdc]} continue
    set mode [file rootname [file tail $sdc]]
    set ::env(RDC_CLOCK_SLEW_CORNER) $corner
    set ::env(RDC_CLOCK_SLEW_SDC) $sdc
    incr sessions

    # A session that hangs is stopped after 30 minutes and counts as failed.
    set status [catch {exec timeout 1800 openroad -exit -no_init $script 2>@1} output]
    set results [lsearch -all -inline -regexp [split $output "\n"] {^CLOCK_SLEW }]
    foreach line $results { puts $line }
    if {$status || ![llength [lsearch -all -inline $results "CLOCK_SLEW $corner $mode PASS *"]]} {
      incr failed
      if {![llength [lsearch -all -inline $results "CLOCK_SLEW $corner $mode FAIL *"]]} {
        puts "CLOCK_SLEW $corner $mode FAIL session ended without a result:"
        foreach line [lrange [split [string trim $output] "\n"] end-9 end] { puts "  $line" }
      }
    }
  }
}

set total [expr {[llength $corners] * [llength $sdc_files]}]
if {!$sessions} { lappend misses "no corner and mode timed" }
if {$failed || [llength $misses]} {
  puts "CLOCK_SLEW FAIL [expr {$sessions - $failed}] of $total corner and mode sessions pass"
  exit 1
}
puts "CLOCK_SLEW PASS $total of $total corner and mode sessions"
