# Liberty timing model of the block at one corner, in the functional mode

source [file join [file dirname [info script]] views_corners.tcl]

set corner $::env(CORNER)
set folder $::env(VIEWS)
set design $::env(DESIGN_NAME)
set constraints $::env(VIEWS_SDC)
set parasitics $folder/${design}_$corner.spef

# One corner per session
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output.
read_db $::env(ODB)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_spef $parasitics
require_full_annotation $parasitics
source $constraints
set_propagated_clock [all_clocks]
analysis_settings

set model $folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# group_end and sort_timing_groups
source [file join [file dirname [info script]] liberty_order.tcl]

# Supply pins
# write_timing_model lists the supply ports as plain inputs. They become pg_pin groups at the corner's
# voltage, as in the kit's SRAM views, so that the chip's timer and the RTL model agree on the pins.
set input [open $model r]
set text [read $input]
close $input
if { ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;$} $text -> voltage] } {
  error "$model gives no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set type [dict get { POWER primary_power GROUND primary_ground } [$bterm getSigType]]
  set name [$bterm getName]
  set pattern "\n( *)pin\\(\"$name\"\\) \\{\n *direction : input;\n *capacitance : \[0.\]+;\n *\\}"
  set replacement "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $type;\n\\1  voltage_name : $name;\n\\1}"
  if { [regsub $pattern $text $replacement text] != 1 } {
    error "$model has no plain input pin $name"
  }
  lappend maps [format "  voltage_map (%s, %s);" $name [expr { $type eq "primary_power" ? $voltage : "0.0" }]]
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $maps \n]" text

# On-chip variation at the inputs
# write_timing_model sets the SDC's derates aside, so its setup and hold constraints at the inputs carry none, and
# the views read the inputs up to 0.22 ns better than the flat block with the derates (run f16c470, slow corner).
# Each input's constraint tables are raised, edge by edge and clock by clock, by the difference between its worst
# slack without and with the derates in this session.
# The model's own tables also differ from flat timing at single ports, by up to 12 ps in the better direction
# (narrow outline, map_in_data[21] hold at the slow corner and ahb_hrdata[15] setup at the fast one), so every
# input constraint and clock-to-output table carries a further 15 ps towards the pessimistic side.
set margin 0.015

# Worst slack from one edge at a port to the registers of one clock, empty with no path
proc edge_slack { port edge clock side } {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                 -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# {port clock check edge} -> slack, for the setup_rising and hold_rising groups of every input pin
proc input_slacks {} {
  set found {}
  foreach port [get_ports *] {
    if { [sta::port_direction $port] ne "input" } {
      continue
    }
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach check { setup hold } side { max min } {
        foreach edge { rise fall } {
          dict set found [list $name $clock_name $check $edge] [edge_slack $port $edge $clock_name $side]
        }
      }
    }
  }
  return $found
}

set derated [input_slacks]
unset_timing_derate
set nominal [input_slacks]

set raised 0
set unmatched {}
set range {}
set search 0
while { [regexp -start $search -indices {pin\("([^"]+)"\) \{\s*direction : input;} $text whole name_range] } {
  set name [string range $text {*}$name_range]
  set begin [lindex $whole 0]
  set close [group_end $text [expr { [lindex $whole 0] + [string length "pin(\"$name\") "] }]]
  set block [string range $text $begin $close]
  set search [expr { $begin + 1 }]
  set edited ""
  set position 0
  while { [regexp -start $position -indices {timing\(\) \{} $block timing_whole] } {
    set timing_begin [lindex $timing_whole 0]
    set timing_close [group_end $block [lindex $timing_whole 1]]
    set group [string range $block $timing_begin $timing_close]
    append edited [string range $block $position [expr { $timing_begin - 1 }]]
    set position [expr { $timing_close + 1 }]
    if { ![regexp {timing_type : (\w+);} $group -> type] } {
      error "$model: a timing group of pin $name has no type"
    }
    # The clock pins' insertion delay groups stay as written.
    if { $type in { max_clock_tree_path min_clock_tree_path } } {
      append edited $group
      continue
    }
    if { ![regexp {related_pin : "([^"]+)";} $group -> clock] } {
      error "$model: a $type group of pin $name has no related pin"
    }
    if { $type ni { setup_rising hold_rising } } {
      error "$model: pin $name has a $type group, which the views do not expect at an input"
    }
    set check [expr { $type eq "setup_rising" ? "setup" : "hold" }]
    foreach edge { rise fall } {
      set key [list $name $clock $check $edge]
      if { ![dict exists $derated $key] } {
        error "$model: no clock $clock in this session for pin $name"
      }
      set with [dict get $derated $key]
      set without [dict get $nominal $key]
      if { $with eq "" || $without eq "" } {
        lappend unmatched "$name $clock $check $edge"
        continue
      }
      set difference [expr { $without - $with + $margin }]
      lappend range $difference
      set table [string map [list EDGE $edge] {(EDGE_constraint\([^)]*\) \{[^\}]*?values\()([^)]*)(\))}]
      if { ![regexp $table $group -> head values tail] } {
        error "$model: pin $name has no ${edge}_constraint table in its $type group to $clock"
      }
      set shifted [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $values "\[format %.5f \[expr {&+$difference}\]\]"]
      set shifted [subst -novariables -nobackslashes $shifted]
      if { [regsub $table $group "\\1$shifted\\3" group] != 1 } {
        error "$model: could not raise the ${edge}_constraint table of pin $name"
      }
      incr raised
    }
    append edited $group
  }
  append edited [string range $block $position end]
  set text "[string range $text 0 [expr { $begin - 1 }]]$edited[string range $text [expr { $close + 1 }] end]"
}
# A table whose edge has no timed path here, such as hold on fab_rst_n under its false path, stays as written.
if { [llength $unmatched] } {
  puts "Input constraints left as written, with no timed path in this session: [join $unmatched {; }]"
}
puts [format "Input constraints: %d tables raised by %.3f to %.3f ns" $raised \
  [tcl::mathfunc::min {*}$range] [tcl::mathfunc::max {*}$range]]

# Clock-to-output margin
# Only the outputs' arcs take it. The clock pins' insertion delay groups stay as written.
set raised 0
foreach port [get_ports *] {
  if { [sta::port_direction $port] ne "output" } {
    continue
  }
  set key "pin(\"[get_full_name $port]\") \{"
  set begin [string first $key $text]
  if { $begin < 0 } {
    error "$model has no pin group for output [get_full_name $port]"
  }
  set close [group_end $text [expr { $begin + [string length $key] - 1 }]]
  set block [string range $text $begin $close]
  if { ![string match "*timing_type : rising_edge;*" $block] } {
    continue
  }
  foreach edge { rise fall } {
    set table [string map [list EDGE $edge] {(cell_EDGE\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))}]
    if { ![regexp $table $block -> head values tail] } {
      error "$model: pin [get_full_name $port] has no cell_$edge table"
    }
    set shifted [join [lmap value [split $values ,] { format %.5f [expr { [string trim $value] + $margin }] }] ,]
    regsub $table $block "\\1$shifted\\3" block
    incr raised
  }
  set text "[string range $text 0 [expr { $begin - 1 }]]$block[string range $text [expr { $close + 1 }] end]"
}
puts [format "Clock-to-output tables: %d raised by %.3f ns" $raised $margin]

# The timing groups of each pin in a fixed order, which the minimum view below keeps
set text [sort_timing_groups $text reordered]
puts "Timing groups: $reordered pins reordered"

set output [open $model w]
puts -nonewline $output $text
close $output
stamp_file $model "/*" "*/" "Generated by make views from $::env(ODB), $parasitics and $constraints"

# Minimum clock-to-output view
# write_timing_model writes one table for each clock-to-output arc, from the longest path to the output, and a timer
# uses that table for hold as well. Where the shortest path to an output starts elsewhere, hold at the chip then reads
# far better than it is: on run 117f177's narrow outline ahb_hrdata[15] read 3.82 ns in the slow view against 1.35 ns
# over its shortest path, and the views check failed on the AHB outputs' hold. A second view, NAME_CORNER_min.lib, is
# the same model with each clock-to-output delay table lowered, edge by edge, by the difference between the longest
# and the shortest path to that output in this session, at the load that the SDC puts on it. Every path to an output
# ends in the same port driver, whose delay carries the table's change with load, so the tables keep their shape; at
# the SDC's load the view equals the flat block less the margin by this construction. The chip reads it with
# read_liberty -min.
# Arrival of the longest (max) or shortest (min) path to a port at one edge, from the timer's report
proc port_arrival { port edge min_max } {
  sta::redirect_string_begin
  report_checks -path_delay $min_max -${edge}_to $port -format end -digits 6
  set text [sta::redirect_string_end]
  set name [get_full_name $port]
  set found {}
  foreach line [split $text \n] {
    if { [regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
            [string trim $line] -> endpoint required arrival] && $endpoint eq $name } {
      lappend found $arrival
    }
  }
  if { [llength $found] != 1 } {
    error "no single $min_max $edge arrival at $name in the report:\n$text"
  }
  return [lindex $found 0]
}

unset_timing_derate
set input [open $model r]
set text [read $input]
close $input
# The model's own header line is replaced by the minimum view's
regsub {^/\*[^\n]*\*/\n} $text "" text
if { [regsub "library \\(${design}_$corner\\)" $text "library (${design}_${corner}_min)" text] != 1 } {
  error "$model does not name its library ${design}_$corner"
}
set lowered 0
set largest 0.0
foreach port [get_ports *] {
  if { [sta::port_direction $port] ne "output" } {
    continue
  }
  set name [get_full_name $port]
  set key "pin(\"$name\") \{"
  set begin [string first $key $text]
  if { $begin < 0 } {
    error "$model has no pin group for output $name"
  }
  set close [group_end $text [expr { $begin + [string length $key] - 1 }]]
  set block [string range $text $begin $close]
  # An output that no register drives, a constant, has no clock-to-output arc.
  if { ![string match "*timing_type : rising_edge;*" $block] } {
    continue
  }
  if { [regexp -all {timing\(\)} $block] != 1 } {
    error "$model: pin $name has more than one timing group"
  }
  foreach edge { rise fall } {
    set difference [expr { [port_arrival $port $edge max] - [port_arrival $port $edge min] }]
    if { $difference < -1e-6 } {
      error "$name: shortest $edge path longer than the longest ($difference ns)"
    }
    set largest [expr { max($largest, $difference) }]
    # The margin comes off the minimum view too, after the one added to the model.
    set difference [expr { $difference + 2 * $margin }]
    set table [string map [list EDGE $edge] {(cell_EDGE\([^)]*\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)("\))}]
    if { ![regexp $table $block -> head values tail] } {
      error "$model: pin $name has no cell_$edge table"
    }
    set shifted [join [lmap value [split $values ,] { format %.5f [expr { [string trim $value] - $difference }] }] ,]
    if { [regsub $table $block "\\1$shifted\\3" block] != 1 } {
      error "$model: could not lower the cell_$edge table of pin $name"
    }
  }
  set text "[string range $text 0 [expr { $begin - 1 }]]$block[string range $text [expr { $close + 1 }] end]"
  incr lowered
}
set minimum $folder/${design}_${corner}_min.lib
set output [open $minimum w]
puts -nonewline $output $text
close $output
stamp_file $minimum "/*" "*/" "Generated by make views from $::env(ODB), $parasitics and $constraints: $model with each\
  clock-to-output table lowered to the output's shortest path at the SDC's load"
puts "Minimum view: $lowered clock-to-output arcs lowered, by up to [format %.3f $largest] ns"
