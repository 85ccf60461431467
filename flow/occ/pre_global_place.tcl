# Before global placement
# The flow's own port buffering is off (DONT_BUFFER_PORTS), and each port's buffer goes beside its pin here.
source [file join [file dirname [info script]] ../lib/port_buffers.tcl]
buffer_ports -buffer_cell sg13g2_buf_4
port_buffers::place [port_buffers::find]
