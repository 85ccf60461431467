# Hand-off SDC of one mode at one corner, with the mean register arrival resolved to a number

source [file join [file dirname [info script]] views_corners.tcl]

set corner $::env(CORNER)
set folder $::env(VIEWS)
set design $::env(DESIGN_NAME)
set constraints $::env(MODE_SDC)
set parasitics $folder/${design}_$corner.spef
set origin [file rootname [file tail $constraints]]

read_db $::env(ODB)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_spef $parasitics
require_full_annotation $parasitics
analysis_settings

# Sign-off reads the SDC with the tree built, so its port delays take a reference pin.
set ::clock_tree_built 1
source $constraints

# Reference arrivals
# An input delay with -reference_pin starts from the pin's late clock arrival for -max and its early one for -min,
# under the SDC's derates. An output delay with one moves the capture edge to that arrival in the same way, so
# the plain delay is the figure less the arrival.
set input [open $constraints r]
set text [read $input]
close $input
set references {}
foreach { line name clock } [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  set words [at_mean_arrival $clock]
  if { [llength $words] != 4 || [lindex $words 2] ne "-reference_pin" } {
    error "$constraints: at_mean_arrival $clock gave no reference pin ($words)"
  }
  set pin [lindex $words 3]
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set late [expr { [get_property $pin arrival_max_rise] - $edge }]
  set early [expr { [get_property $pin arrival_min_rise] - $edge }]
  dict set references $name [dict create clock $clock pin [get_full_name $pin] late $late early $early]
  puts [format "%s %s %s: %s, %.4f ns late, %.4f ns early" $origin $corner $clock [get_full_name $pin] $late $early]
}
if { ![dict size $references] } {
  error "$constraints calls at_mean_arrival nowhere"
}

# Plain text of the SDC
# The flow's switch FLOW_SCAN_FREE is resolved as sign-off reads the file, without it: a block for the flow goes,
# with the comment above it, and a block for sign-off stays without its condition and that comment.
set lines {}
set explained 0
set pending [split [string trimright $text \n] \n]
while { [llength $pending] } {
  set line [lindex $pending 0]
  set pending [lrange $pending 1 end]
  while { ![info complete $line] && [llength $pending] } {
    append line \n [lindex $pending 0]
    set pending [lrange $pending 1 end]
  }
  if { [regexp {^if \{ (!?)\[info exists ::env\(FLOW_SCAN_FREE\)\] \} \{\n(.*)\n\}$} $line -> negated body] } {
    # The comment above a kept block speaks of the flow too, so only its label line stays.
    while { [string match "#*" [lindex $lines end]] } {
      set comment [lindex $lines end]
      if { $negated eq "!" && [llength $comment] <= 6 && ![string match "*.*" $comment] } {
        break
      }
      set lines [lrange $lines 0 end-1]
    }
    if { $negated eq "!" } {
      set pending [concat [lmap body_line [split $body \n] { regsub {^  } $body_line "" }] $pending]
    } elseif { [lindex $lines end] eq "" && [lindex $pending 0] eq "" } {
      set pending [lrange $pending 1 end]
    }
    continue
  }
  if { [string match "*FLOW_SCAN_FREE*" $line] && ![string match "#*" $line] } {
    error "$constraints: cannot resolve FLOW_SCAN_FREE in '$line'"
  }
  if { $line eq "source /opt/signoff/sdc.tcl" } {
    continue
  }
  if { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock] } {
    set reference [dict get $references $name]
    if { !$explained } {
      lappend lines "# Input delays below add the reference arrival, late for -max and early for -min, and output delays" \
        "# subtract it."
      set explained 1
    }
    lappend lines [format "# %s at the %s corner: the mean register arrival is that of %s, %.3f ns late and %.3f ns early" \
      $clock $corner [dict get $reference pin] [dict get $reference late] [dict get $reference early]]
    continue
  }
  if { [regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) (-max|-min) ([-0-9.]+) (.+)$} $line \
          -> command direction name side value rest] && [dict exists $references $name] } {
    set arrival [dict get $references $name [expr { $side eq "-max" ? "late" : "early" }]]
    set sign [expr { $direction eq "input" ? 1 : -1 }]
    lappend lines [format "%s -clock %s %s %.3f %s" $command [dict get $references $name clock] $side \
      [expr { $value + $sign * $arrival }] $rest]
    continue
  }
  foreach name [dict keys $references] {
    if { [string match "*\$$name*" $line] } {
      error "$constraints: cannot resolve the reference arrival in '$line'"
    }
  }
  if { [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line] } {
    error "$constraints: '$line' needs sign-off's procedures"
  }
  lappend lines $line
}

# Propagated clocks
# The figures hold only with the clock tree propagated, so the file sets it after the clocks.
set resolved {}
set propagated 0
foreach line $lines {
  lappend resolved $line
  if { !$propagated && [string match "# On-chip variation" $line] } {
    set resolved [linsert $resolved end-1 "# The port delays below count from the clock pin and hold with the propagated tree." \
      "set_propagated_clock \[all_clocks\]" ""]
    set propagated 1
  }
}
if { !$propagated } {
  error "$constraints has no '# On-chip variation' section to follow the clocks"
}

set output_file $folder/${origin}_$corner.sdc
set output [open $output_file w]
puts $output [join $resolved \n]
close $output
stamp_file $output_file "#" "" "Generated by make views from $constraints for the $corner corner of $::env(ODB)"
puts "Wrote [file tail $output_file]"
