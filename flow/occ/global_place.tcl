# After global placement
source [file join [file dirname [info script]] ../lib/share_ties.tcl]
share_ties {sg13g2_tiehi sg13g2_tielo} 8 30.0

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers, the scan ports' among them, sized for their placed loads and placed again at their pins
source [file join [file dirname [info script]] ../lib/port_buffers.tcl]
set port_buffer_pairs [port_buffers::find]
port_buffers::size $port_buffer_pairs
port_buffers::place $port_buffer_pairs
