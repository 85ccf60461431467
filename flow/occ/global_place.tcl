# After global placement
source [file join [file dirname [info script]] ../lib/share_ties.tcl]
share_ties {sg13g2_tiehi sg13g2_tielo} 8 30.0

source [file join [file dirname [info script]] scan_stitch.tcl]
