# Instances that the B stepping's repairs would add, resize and move, against the ECO allowance
# Usage: RDC_DB=db.odb [RDC_SPEF_SLOW=ss.spef RDC_SPEF_FAST=ff.spef] [RDC_SDC=constraints/func_b.sdc]
#   [RDC_CHANGE_LIMIT=2.0] [RDC_MOVE_LIMIT=1.0] openroad -exit -no_init -threads 4 tests/physical/eco_count.tcl
# The database is only read. The last line is ECO_COUNT PASS or FAIL with the figures.
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "ECO_COUNT FAIL error=[list $message]"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Fill, taps and decaps have no signal pin and are not counted.
proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isFiller]} { return 0 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
  }
  return 0
}

# endpoint_violation_count crashes the timer on this design (signal 11),
# so hold endpoints are counted from the paths.
proc hold_endpoints {} {
  return [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
}

# Transition misses from the full listing (flow/eco_nets.tcl gives the reason)
source $root/flow/setup.tcl
source $root/flow/eco_lib.tcl
source $root/flow/eco_nets.tcl
proc timing {label} {
  set slew [llength [rdc_limit_misses slew]]
  set hold [hold_endpoints]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "%s: %d slew violations, %d hold endpoints, setup WNS %.3f ns, hold WNS %.3f ns" $label \
    $slew $hold $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  return [list $slew $hold $setup]
}

set change_limit [setting RDC_CHANGE_LIMIT 2.0]
set move_limit [setting RDC_MOVE_LIMIT 1.0]
set hold_margin 0.03

if {[catch {
  set database [setting RDC_DB ""]
  if {$database eq "" || ![file isfile $database]} { error "no database at '$database'" }
  set sdc [file normalize [setting RDC_SDC $root/constraints/func_b.sdc]]
  if {![file isfile $sdc]} { error "no SDC at $sdc" }
  set views [glob -nocomplain [setting RDC_VIEWS $root/build/flow/views]/*.lib]
  if {![llength $views]} { error "no SRAM Liberty in the flow's views" }

  # Corners
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  define_corners slow fast
  foreach lib [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views] { read_liberty -corner slow $lib }
  foreach lib [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views] { read_liberty -corner fast $lib }

  read_db $database
  set block [ord::get_db_block]
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

  # Parasitics: the SPEF when given, else extracted from the detailed wires,
  # else from placement
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {[info exists ::env(RDC_SPEF_SLOW)] || [info exists ::env(RDC_SPEF_FAST)]} {
    read_spef -corner slow $::env(RDC_SPEF_SLOW)
    read_spef -corner fast $::env(RDC_SPEF_FAST)
    set parasitics spef
  } elseif {$routed} {
    # The kit's rules at max RC serve the slow corner and at min RC the fast one.
    set scratch [file join [setting TMPDIR /tmp] eco_count.[pid]]
    file mkdir $scratch
    foreach {corner rc} {slow max fast min} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
      write_spef $scratch/$corner.spef
    }
    foreach corner {slow fast} { read_spef -corner $corner $scratch/$corner.spef }
    file delete -force $scratch
    set parasitics extracted
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }

  # B constraints, with the test controls freed as the flow does
  #
  # The SDC is read after the parasitics, as sign-off reads it, because the
  # port budgets count from a register picked on the loaded latencies. Read
  # first, it picks one from wire-less latencies, and port hold at ff reads
  # about 0.1 ns worse on the clock-tree database.
  set ::clock_tree_built 1
  source $sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  if {$parasitics eq "placement"} { estimate_parasitics -placement }

  # Start
  set start {}
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set instances [dict size $start]
  if {!$instances} { error "no instances in $database" }
  timing before

  # B repairs, in the order of B's first pass (flow/eco.tcl)
  #
  # repair_design judges transitions on its own estimates and, on the routed
  # A of commit 919f2e3, left 398 pins over 1.0 ns on the extracted
  # parasitics. B repairs those nets again with a margin and repeaters on
  # long wires, so the count does too.
  if {$routed} { remove_fillers }
  repair_design -match_cell_footprint
  if {$parasitics ne "placement"} {
    for {set round 1} {$round <= 3} {incr round} {
      if {![rdc_repair_missed_slews $block 0.95 40 300]} break
    }
  }
  repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

  # Only new and resized cells, and tie cells, may move in legalization. With
  # the tie cells locked, two conb_1 within their padding of new SRAM-output
  # buffers stopped the check on the A of commit 339354a (DPL-0033).
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} continue
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  if {$parasitics eq "placement"} { estimate_parasitics -placement }
  lassign [timing after] slew_after hold_after setup_after
  if {$slew_after} { foreach row [rdc_limit_misses slew] { puts "max slew: [join [lrange $row 0 3] { }]" } }

  # Count
  set added 0
  set resized 0
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    incr kept
    lassign [dict get $start $name] master location orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
  }
  set removed [expr {$instances - $kept}]
} message]} {
  fail $message
}

set change_pct [expr {100.0 * ($added + $resized) / $instances}]
set move_pct [expr {100.0 * $moved / $instances}]
set reasons {}
if {$change_pct > $change_limit} { lappend reasons "added and resized over $change_limit %" }
if {$move_pct > $move_limit} { lappend reasons "moved over $move_limit %" }
# Misses left after the repairs would need more changes than counted.
if {$slew_after || $hold_after} { lappend reasons "$slew_after slew and $hold_after hold misses left" }
if {$setup_after < 0} { lappend reasons "setup fails after the repairs" }
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]

foreach reason $reasons { puts "ECO_COUNT: $reason" }
puts [format "ECO_COUNT %s instances=%d added=%d resized=%d removed=%d moved=%d change_pct=%.2f change_limit=%s\
move_pct=%.2f move_limit=%s left_slew=%d left_hold=%d parasitics=%s sdc=%s" $verdict $instances $added $resized \
  $removed $moved $change_pct $change_limit $move_pct $move_limit $slew_after $hold_after $parasitics [file tail $sdc]]
if {$verdict ne "PASS"} { exit 1 }
