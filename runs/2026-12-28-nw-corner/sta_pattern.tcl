# Hold and setup on the pattern inputs of the clock-tree database
set results build/flow/results/sky130hd/oruro_rdc/base
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::env(RDC_ROOT) [pwd]
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $results/$::env(RDC_NW_DB)
read_sdc $results/$::env(RDC_NW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics $::env(RDC_NW_PARASITICS)

foreach bit {31 0 63 64 127} {
  report_checks -path_delay min -corner fast -through [get_ports "pat_in\[$bit\]"] -format full_clock_expanded -fields {cap slew} -digits 3
}
report_checks -path_delay max -corner slow -through [get_ports {pat_in[31]}] -fields {cap slew fanout} -digits 3

# Hold and setup slack of every pattern input path
foreach side {west east} range {{0 63} {64 127}} {
  set hold {}
  set setup {}
  for {set bit [lindex $range 0]} {$bit <= [lindex $range 1]} {incr bit} {
    set port [get_ports "pat_in\[$bit\]"]
    set path [find_timing_paths -path_delay min -through $port -corner fast]
    lappend hold [get_property $path slack]
    set path [find_timing_paths -path_delay max -through $port -corner slow]
    lappend setup [get_property $path slack]
  }
  set hold [lsort -real $hold]
  set setup [lsort -real $setup]
  puts "pat_in $side: hold slack at ff [lindex $hold 0] to [lindex $hold end] ns, setup slack at ss [lindex $setup 0] to [lindex $setup end] ns"
}
