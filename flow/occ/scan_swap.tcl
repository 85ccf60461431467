# Scan flops go in before the power grid, because the kit's flops cannot be swapped once it exists.
source [file join [file dirname [info script]] ../lib/scan.tcl]
scan_swap_flops $::env(SCAN_ENABLE)
