source [file join [file dirname [info script]] ../lib/macro_clocks.tcl]
detach_macro_clock_pins
