# Bad input for tests/physical/clock_slew.tcl: functional mode with a clock-path limit that no pin can meet
source [file join [file dirname [info script]] .. .. constraints func.sdc]

set_max_transition -clock_path 0.001 [all_clocks]
