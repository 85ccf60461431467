# Cell places from an earlier run of the same netlist
# A revision of the outline keeps the cells where the revised design had them, so that its scan chains, which
# follow the earlier places, stay short.

proc copy_placement { path } {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $path
  set places {}
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    # Timing-driven placement names its buffers by a count, so the same name may stand for another buffer here
    if { ![[$inst getMaster] isBlock] && [$inst isPlaced] && ![regexp {^place[0-9]+$} [$inst getName]] } {
      dict set places [$inst getName] [$inst getLocation]
    }
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set copied 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    if { ![dict exists $places [$inst getName]] } {
      continue
    }
    # A cell beside a pin of the earlier outline's east edge is placed like a new one
    lassign [dict get $places [$inst getName]] x y
    if { $x < [$core xMin] || $y < [$core yMin] || $x + [[$inst getMaster] getWidth] > [$core xMax]
         || $y + [[$inst getMaster] getHeight] > [$core yMax] } {
      dict unset places [$inst getName]
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr copied
  }
  odb::dbDatabase_destroy $reference
  if { $copied == 0 } {
    error "copy_placement: no cell of $path matches this design"
  }

  # Cells that the earlier run lacks, the buffers of this run's timing-driven placement among them, go to the
  # centre of the cells they connect, twice over for chains of them
  set moved {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] && ![$inst isFixed] && ![dict exists $places [$inst getName]] } {
      lappend moved $inst
    }
  }
  for { set round 0 } { $round < 2 } { incr round } {
    foreach inst $moved {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] ne $inst } {
            lassign [[$other getInst] getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
          }
        }
      }
      if { $count } {
        set master [$inst getMaster]
        set x [expr { min(max($x / $count, [$core xMin]), [$core xMax] - [$master getWidth]) }]
        set y [expr { min(max($y / $count, [$core yMin]), [$core yMax] - [$master getHeight]) }]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "Placement: $copied cells placed as in $path, [llength $moved] others at the centre of their connections"
}
