# Sources the library but not flow/setup.tcl, so the call fails when the session reaches it
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/eco_lib.tcl
puts [rdc_clock_sinks flop clk_smp]
