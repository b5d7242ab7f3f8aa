# Bad input for tests/physical/b_limits.tcl: B's hold uncertainty with A's transition limit
source [file join [file dirname [info script]] .. .. constraints shift.sdc]

set_clock_uncertainty -hold 0.06 [all_clocks]
