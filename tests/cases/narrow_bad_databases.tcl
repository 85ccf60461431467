# Damaged copies of a database for the pin comparison and the floorplan check (openroad -exit, ODB and OUT set)

foreach name {ODB OUT} {
  if { ![info exists ::env($name)] } {
    puts stderr "$name is not set"
    exit 1
  }
}
file mkdir $::env(OUT)

proc open_block { } {
  set database [odb::dbDatabase_create]
  if { [odb::read_db $database $::env(ODB)] eq "NULL" } {
    puts stderr "cannot read $::env(ODB)"
    exit 1
  }
  return [[$database getChip] getBlock]
}

proc find_instance { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    puts stderr "no instance $name"
    exit 1
  }
  return $inst
}

proc save { block name } {
  set path [file join $::env(OUT) $name.odb]
  odb::write_db [[$block getChip] getDb] $path
  puts "wrote $path"
}

# One south pin one Metal2 track east
set block [open_block]
set tracks [[$block findTrackGrid [[$block getTech] findLayer Metal2]] getGridX]
set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set bterm [$block findBTerm "map_in_data\[0\]"]
foreach bpin [$bterm getBPins] {
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $moved $layer [expr { $x0 + $pitch }] $y0 [expr { $x1 + $pitch }] $y1
  }
  $moved setPlacementStatus $status
}
puts "map_in_data\[0\] moved east by [expr { $pitch / double([$block getDbUnitsPerMicron]) }] um"
save $block south_pin_moved

# The east map bank of the upper pair one site west
set block [open_block]
set site [[lindex [$block getRows] 0] getSite]
set bank [find_instance $block {u_prior.g_bank\[3\].u_bank.u_macro}]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation [expr { $x - [$site getWidth] }] $y
$bank setPlacementStatus $status
puts "[$bank getName] moved west by [expr { [$site getWidth] / double([$block getDbUnitsPerMicron]) }] um"
save $block macro_moved

# A row in the gap between the two upper back-to-back row buffers
set block [open_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set upper [find_instance $block {u_rowbuf.g_buffer\[1\].u_sram.u_macro}]
set lower [find_instance $block {u_rowbuf.g_buffer\[2\].u_sram.u_macro}]
set x [[$lower getBBox] xMin]
set y [[$lower getBBox] yMax]
odb::dbRow_create $block stack_gap_row $site $x $y R0 HORIZONTAL 100 [$site getWidth]
puts "row stack_gap_row at x [expr { $x / double($dbu) }], y [expr { $y / double($dbu) }]"
save $block stack_row
