# Bad input for tests/flow/tcl_procs.py, typed by hand: it sources the ECO
# library but not flow/setup.tcl, whose rdc::clock_port the library's clock
# procedures call, so the check must list those calls.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/eco_lib.tcl
