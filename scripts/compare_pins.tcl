# Kept pins and macros of one final database against another (openroad -exit scripts/compare_pins.tcl)

foreach name {REFERENCE ODB} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts stderr "$name names no readable database"
    exit 1
  }
}

proc open_block { path } {
  set database [odb::dbDatabase_create]
  if { [odb::read_db $database $path] eq "NULL" || [$database getChip] eq "NULL" } {
    puts stderr "cannot read $path"
    exit 1
  }
  return [[$database getChip] getBlock]
}

proc microns { block values } {
  set dbu [$block getDbUnitsPerMicron]
  return [join [lmap value $values { format %.3f [expr { $value / double($dbu) }] }]]
}

# Signal pins by name: the edge that the first shape touches, then every shape as layer and box
proc pins_of { block } {
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set edge none
    if { [llength $shapes] } {
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      if { $y0 == [$die yMin] } {
        set edge south
      } elseif { $y1 == [$die yMax] } {
        set edge north
      } elseif { $x0 == [$die xMin] } {
        set edge west
      } elseif { $x1 == [$die xMax] } {
        set edge east
      }
    }
    dict set pins [$bterm getName] [list $edge [lsort $shapes]]
  }
  return $pins
}

proc macros_of { block } {
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $macros
}

set failures 0
proc judge { passed name detail } {
  global failures
  puts [format "%-4s %-14s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr failures
  }
}

proc some { items } {
  if { ![llength $items] } {
    return ""
  }
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } {
    lappend shown "and [expr { [llength $items] - 5 }] more"
  }
  return ": [join $shown "; "]"
}

set reference [open_block $::env(REFERENCE)]
set candidate [open_block $::env(ODB)]
puts "reference $::env(REFERENCE)"
puts "compared  $::env(ODB)"
if { [$reference getDbUnitsPerMicron] != [$candidate getDbUnitsPerMicron] } {
  puts stderr "the databases have different units"
  exit 1
}

# Kept edges
# North, south and west pins can only keep their places if those three die edges stay where they were.
set old_die [$reference getDieArea]
set new_die [$candidate getDieArea]
set old_edges [list [$old_die xMin] [$old_die yMin] [$old_die yMax]]
set new_edges [list [$new_die xMin] [$new_die yMin] [$new_die yMax]]
judge [expr { $old_edges == $new_edges }] outline [format "west, south and north edges at {%s}, reference {%s}; east edge at %s, reference %s" \
  [microns $candidate $new_edges] [microns $reference $old_edges] [microns $candidate [$new_die xMax]] [microns $reference [$old_die xMax]]]

# Pins of the kept edges, shape by shape
set old_pins [pins_of $reference]
set new_pins [pins_of $candidate]
foreach edge {north south west} {
  set compared 0
  set differences {}
  dict for { name entry } $old_pins {
    lassign $entry old_edge old_shapes
    if { $old_edge ne $edge } {
      continue
    }
    incr compared
    if { ![dict exists $new_pins $name] } {
      lappend differences "$name missing"
      continue
    }
    lassign [dict get $new_pins $name] new_edge new_shapes
    if { $new_shapes ne $old_shapes } {
      set old_first [lindex $old_shapes 0]
      set new_first [lindex $new_shapes 0]
      lappend differences [format "%s on %s {%s}, reference %s {%s}" $name [lindex $new_first 0] \
        [microns $candidate [lrange $new_first 1 end]] [lindex $old_first 0] [microns $reference [lrange $old_first 1 end]]]
    }
  }
  dict for { name entry } $new_pins {
    if { [lindex $entry 0] eq $edge && !([dict exists $old_pins $name] && [lindex [dict get $old_pins $name] 0] eq $edge) } {
      lappend differences "$name is new on the $edge edge"
    }
  }
  judge [expr { $compared > 0 && ![llength $differences] }] pins/$edge \
    "$compared pins compared by layer and shape, [llength $differences] differ[some $differences]"
}

# East pins
# They follow the east edge: same layer, width and heights, and the same distance from the edge.
set shift [expr { [$new_die xMax] - [$old_die xMax] }]
set compared 0
set differences {}
dict for { name entry } $old_pins {
  lassign $entry old_edge old_shapes
  if { $old_edge ne "east" } {
    continue
  }
  incr compared
  if { ![dict exists $new_pins $name] || [lindex [dict get $new_pins $name] 0] ne "east" } {
    lappend differences "$name not on the east edge"
    continue
  }
  set moved {}
  foreach shape $old_shapes {
    lassign $shape layer x0 y0 x1 y1
    lappend moved [list $layer [expr { $x0 + $shift }] $y0 [expr { $x1 + $shift }] $y1]
  }
  if { [lsort $moved] ne [lindex [dict get $new_pins $name] 1] } {
    lappend differences "$name differs in layer, shape or height"
  }
}
judge [expr { $compared > 0 && ![llength $differences] }] pins/east \
  "$compared pins follow the edge, [llength $differences] differ[some $differences]"

# Macros
set old_macros [macros_of $reference]
set new_macros [macros_of $candidate]
set differences {}
foreach name [lsort -unique [concat [dict keys $old_macros] [dict keys $new_macros]]] {
  if { ![dict exists $new_macros $name] } {
    lappend differences "$name missing"
  } elseif { ![dict exists $old_macros $name] } {
    lappend differences "$name is new"
  } elseif { [dict get $new_macros $name] ne [dict get $old_macros $name] } {
    lassign [dict get $new_macros $name] master x y orientation
    lassign [dict get $old_macros $name] old_master old_x old_y old_orientation
    lappend differences [format "%s %s at {%s} %s, reference %s at {%s} %s" $name $master [microns $candidate [list $x $y]] \
      $orientation $old_master [microns $reference [list $old_x $old_y]] $old_orientation]
  }
}
judge [expr { [dict size $old_macros] > 0 && ![llength $differences] }] macros \
  "[dict size $old_macros] compared by master, place and orientation, [llength $differences] differ[some $differences]"

if { $failures } {
  puts "PIN COMPARISON FAIL: $failures checks failed"
  exit 1
}
puts "PIN COMPARISON PASS"
