# Internal psum path delays at ss against the 6.46 ns that an abutment leaves each slice.
# Usage: RDC_DB=db.odb [RDC_SPEF=ss.spef] [RDC_SDC=func.sdc] openroad -exit -no_init tests/physical/psum_paths.tcl
# The internal delay of a port path is what the period leaves after uncertainty, the 6.0 ns port budget and the
# slack: 13.333 - 0.4 - 6.0 - slack. Two abutted slices meet the period when each keeps it under 6.46 ns.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(RDC_DB)
read_sdc [expr {[info exists ::env(RDC_SDC)] ? $::env(RDC_SDC) : "constraints/func.sdc"}]

if {[info exists ::env(RDC_SPEF)]} {
  read_spef $::env(RDC_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {[llength [get_clocks]] != 2} {
  puts "PSUM FAIL: the SDC did not define both clocks"
  exit 1
}

set limit 6.46
set budget 6.0
set available [expr {13.333 - 0.4}]
set misses 0
foreach {direction ports} {in psum_in_* out psum_out_*} {
  set port_list [get_ports $ports]
  if {[llength $port_list] != 25} {
    puts "PSUM FAIL: [llength $port_list] ports match $ports, not 25"
    exit 1
  }
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set path [find_timing_paths $option $port_list -path_delay max -sort_by_slack]
  if {$path eq ""} {
    puts "PSUM FAIL: no timed path $option $ports"
    exit 1
  }
  set slack [get_property [lindex $path 0] slack]
  set internal [expr {$available - $budget - $slack}]
  set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
  puts [format "psum_%s: worst slack %.3f ns at %s, internal delay %.3f ns (limit %.2f, %s)" \
    $direction $slack $endpoint $internal $limit $parasitics]
  if {$internal > $limit} { incr misses }
}

if {$misses} {
  puts "PSUM FAIL: $misses direction(s) over $limit ns"
  exit 1
}
puts "PSUM PASS"
