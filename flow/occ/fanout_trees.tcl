# Reset and scan enable trees
# Left to repair_design these nets become long chains of sg13g2_buf_1, and the core reset then missed its
# recovery check. Each gets a placed tree of at most eight loads a buffer, the kit's fanout limit.
source [file join [file dirname [info script]] ../lib/fanout_tree.tcl]
build_fanout_tree core_rst_n_sync 8 sg13g2_buf_2 sg13g2_buf_4
build_fanout_tree fab_rst_n 8 sg13g2_buf_2 sg13g2_buf_4
build_fanout_tree $::env(SCAN_ENABLE) 8 sg13g2_buf_2 sg13g2_buf_4
