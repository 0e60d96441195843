# Antenna repair on the global routes

# A margin of 30% keeps the ratios clear of the limit after detailed routing,
# which lengthens some nets.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
