source [file join [file dirname [info script]] cts_tree.tcl]

# Far sinks and late branches
# A leaf reaches 100 um, and a new leaf hangs from a net within 60 ps of its old parent's arrival. The kit's
# fanout limit of 8 binds clock nets too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
split_far_sinks 100 8 0.06
estimate_parasitics -placement
advance_late_branches core_clk 8

# Constraints again
# Port budgets count from the mean clock arrival at the registers, which only the built tree gives.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins against the register mean
# A source net up to 200 um away, arriving at most 20 ps late by prediction
balance_macro_clocks core_clk 8 200 {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} 0.02e-9

# Setup, then hold at both corners
# Every violating endpoint, as at placement: the worst path alone left undersized drivers elsewhere.
repair_timing -setup -max_passes 1000 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect
