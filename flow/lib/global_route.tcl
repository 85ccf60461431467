# Repair on the routed wire lengths
# Long routes around the SRAMs break slew and capacitance limits that placement estimates did not show.
# Only these and hold are repaired here, and the routes of the changed nets are redone.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antenna repair
# A margin of 30% leaves room for the wire that detailed routing adds to each net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
