# After global placement, for a revision of the outline
# The revision starts from the places of the design it revises, whose scan chains it keeps.
source [file join [file dirname [info script]] ../lib/copy_placement.tcl]
copy_placement $::env(PLACEMENT_FROM)

source [file join [file dirname [info script]] global_place.tcl]
