source [file join [file dirname [info script]] cts_macros.tcl]
