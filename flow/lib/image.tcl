# Outlines of the placed design for scripts/layout_image.py: core, macros, cells without fill, and pins
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
proc box { out kind rect } {
  puts $out "$kind [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}
box $out die [$block getDieArea]
box $out core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    box $out macro [$inst getBBox]
  } elseif { [[$inst getMaster] getType] ne "CORE_SPACER" } {
    box $out cell [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      box $out pin [$pin getBBox]
    }
  }
}
close $out
