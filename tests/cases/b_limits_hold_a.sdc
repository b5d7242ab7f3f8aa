# Bad input for tests/physical/b_limits.tcl: B's transition limit without its hold uncertainty
source [file join [file dirname [info script]] .. .. constraints func.sdc]

set_max_transition 1.0 [current_design]
