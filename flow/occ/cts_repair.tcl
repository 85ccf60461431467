source [file join [file dirname [info script]] ../lib/macro_clocks.tcl]
attach_macro_clock_pins 8

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold at both corners
# Every violating endpoint, as at placement: the worst path alone left undersized drivers elsewhere.
repair_timing -setup -max_passes 1000 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
