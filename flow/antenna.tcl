# Antenna repair on the global routes
#
# The SRAM LEF copy gives every macro input a gate area, so nets into the
# macros are repaired too. A margin of 30% keeps them clear after detailed
# routing, which lengthens some nets.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
