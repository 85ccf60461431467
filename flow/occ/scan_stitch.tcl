source [file join [file dirname [info script]] ../lib/scan.tcl]
scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt
