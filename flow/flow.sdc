# Flow constraints: functional mode with the test controls left free
source [file join $::env(RDC_ROOT) constraints func.sdc]

# Freeing scan_en and test_mode puts the shift paths and the reset bypass
# into the same timing graph, so one repair covers both sign-off modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The B stepping allows 1.0 ns on core nets. Repairing A to that limit
# already keeps the B change inside its 2 % allowance.
set_max_transition 1.0 [current_design]
