source [file join [file dirname [info script]] ../lib/macro_clocks.tcl]
buffer_macro_clock_pins sg13g2_buf_16
