# Antenna repair

# Repair with a margin below the allowed ratios, so that the detailed routes,
# which differ from the global ones, still pass
repair_antennas -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
