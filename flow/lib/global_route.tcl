# Repair on the routed wire lengths

# Layer RC fitted to sign-off's extraction. With the platform's values, global route read up to 1.4 ns more setup
# slack than sign-off on the base outline, and the margin below rests on the fitted ones.
source [file join [file dirname [info script]] layer_rc.tcl]

proc route_changed_nets {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

# Slew and capacitance
# Long routes around the SRAMs break slew and capacitance limits that placement estimates did not show.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
route_changed_nets

# Hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
route_changed_nets

# Setup
# On the base outline, nine in ten of the endpoints that missed setup in sign-off had at most 0.25 ns less slack
# there than at global route with the fitted RC, so setup is repaired to that margin. Hold is repaired again after it.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -max_passes 1000
route_changed_nets

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
route_changed_nets

# Diodes beside the macros' inputs and the block's inputs, on free sites, once the repairs have placed their buffers
source [file join [file dirname [info script]] pin_diodes.tcl]
global_route -start_incremental
pin_diodes::add $::env(REPORTS_DIR)/pin_diodes_grt.csv
global_route -end_incremental

# Antenna repair
# A margin of 30% leaves room for the wire that detailed routing adds to each net.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
