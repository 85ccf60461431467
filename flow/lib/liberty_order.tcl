# Canonical order of the timing groups in a Liberty view
# write_timing_model writes the timing groups of a pin with two related clocks (fab_rst_n) in an order that
# changes from run to run on the same database, so two builds of one layout gave views that differ only in that
# order. Each pin's timing groups are sorted by related pin, timing type and text, so that a view follows from
# its database alone. Plain Tcl, so that it also serves tclsh.

# Index of the brace that closes the group opened at index open in text
proc group_end { text open } {
  set depth 0
  set length [string length $text]
  for { set index $open } { $index < $length } { incr index } {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if { $depth == 0 } {
          return $index
        }
      }
    }
  }
  error "unbalanced braces after index $open"
}

# The text with the timing groups of every pin sorted; count_var names a variable that gets the number of pins
# whose order changed
proc sort_timing_groups { text {count_var ""} } {
  if { $count_var ne "" } {
    upvar 1 $count_var changed
  }
  set changed 0
  set result ""
  set position 0
  while { [regexp -start $position -indices {\n *pin\("[^"]*"\) \{} $text match] } {
    set open [lindex $match 1]
    set close [group_end $text $open]
    set block [string range $text [expr { $open + 1 }] [expr { $close - 1 }]]
    # Timing groups that are direct members of the pin, each from the start of its line to its closing brace
    set groups {}
    set search 0
    while { [regexp -start $search -indices {\n *timing\(\) \{} $block found] } {
      set start [expr { [lindex $found 0] + 1 }]
      set end [group_end $block [lindex $found 1]]
      set group [string range $block $start $end]
      if { ![regexp {related_pin : "([^"]*)";} $group -> related] } {
        set related ""
      }
      if { ![regexp {timing_type : ([a-z_]+);} $group -> type] } {
        set type ""
      }
      lappend groups [list $start $end "$related $type" $group]
      set search [expr { $end + 1 }]
    }
    if { [llength $groups] > 1 } {
      # Only line breaks may stand between the groups, so that sorting moves nothing else.
      for { set index 1 } { $index < [llength $groups] } { incr index } {
        set gap [string range $block [expr { [lindex $groups $index-1 1] + 1 }] [expr { [lindex $groups $index 0] - 1 }]]
        if { $gap ne "\n" } {
          error "pin at index $open: text other than a line break between timing groups: '$gap'"
        }
      }
      set sorted [lsort -index 2 [lsort -index 3 $groups]]
      set joined [join [lmap group $sorted { lindex $group 3 }] \n]
      set first [lindex $groups 0 0]
      set last [lindex $groups end 1]
      set original [string range $block $first $last]
      if { $joined ne $original } {
        incr changed
        set block "[string range $block 0 [expr { $first - 1 }]]$joined[string range $block [expr { $last + 1 }] end]"
      }
    }
    append result [string range $text $position $open] $block "\}"
    set position [expr { $close + 1 }]
  }
  append result [string range $text $position end]
  return $result
}
