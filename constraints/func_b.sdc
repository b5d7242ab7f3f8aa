# Oruro-RDC functional mode, B stepping
source [file join [file dirname [info script]] func.sdc]

# B limits
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 1.0 [current_design]
