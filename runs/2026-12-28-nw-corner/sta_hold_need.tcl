# Hold delay that each pattern input needs at ff, on the clock-tree database
set results build/flow/results/sky130hd/oruro_rdc/base
set libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::env(RDC_ROOT) [pwd]
define_corners slow fast
read_liberty -corner slow $libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $results/4_cts.odb
read_sdc $results/4_cts.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# The repair's own margin is added to what the path lacks without its delay cells.
set margin 0.1
foreach side {west east} first {0 64} {
  set needs {}
  set chains {}
  set clocks {}
  for {set bit $first} {$bit < $first + 64} {incr bit} {
    set path [find_timing_paths -path_delay min -through [get_ports "pat_in\[$bit\]"] -corner fast]
    set slack [get_property $path slack]
    set points [get_property $path points]
    set port_arrival [get_property [lindex $points 0] arrival]
    set d_arrival [get_property [lindex $points end] arrival]
    set chain [expr {$d_arrival - $port_arrival}]
    lappend chains $chain
    lappend needs [expr {$chain - $slack + $margin}]
  }
  set needs [lsort -real $needs]
  set chains [lsort -real $chains]
  puts [format "pat_in %s at ff: pin to D %.3f to %.3f ns through the present cells, needed with the %.1f ns margin %.3f to %.3f ns (median %.3f)" \
    $side [lindex $chains 0] [lindex $chains end] $margin [lindex $needs 0] [lindex $needs end] [lindex $needs 32]]
}
