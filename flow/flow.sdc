# Flow constraints: functional mode with the test controls left free
source [file join $::env(RDC_ROOT) constraints func.sdc]

# Freeing scan_en and test_mode puts the shift paths and the reset bypass
# into the same timing graph, so one repair covers both sign-off modes.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
