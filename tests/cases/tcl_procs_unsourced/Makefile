# Bad input for tests/flow/tcl_procs.py: a build that runs flow/eco_check.tcl
check:
	openroad -exit -no_init flow/eco_check.tcl
