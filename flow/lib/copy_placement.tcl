# Cell places from an earlier run of the same netlist
# A revision of the outline keeps the cells where the revised design had them, so that its scan chains, which
# follow the earlier places, stay short. Cells that the earlier run does not have keep their own places.

proc copy_placement { path } {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $path
  set places {}
  foreach inst [[[$reference getChip] getBlock] getInsts] {
    if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
      dict set places [$inst getName] [$inst getLocation]
    }
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set copied 0
  set kept 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
      continue
    }
    if { ![dict exists $places [$inst getName]] } {
      incr kept
      continue
    }
    lassign [dict get $places [$inst getName]] x y
    if { $x < [$core xMin] || $y < [$core yMin] || $x + [[$inst getMaster] getWidth] > [$core xMax]
         || $y + [[$inst getMaster] getHeight] > [$core yMax] } {
      error "copy_placement: [$inst getName] lies outside this core in $path"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr copied
  }
  odb::dbDatabase_destroy $reference
  if { $copied == 0 } {
    error "copy_placement: no cell of $path matches this design"
  }
  puts "Placement: $copied cells placed as in $path, $kept kept their own places"
}
