# Checks that stop a landing: constraints, macros and supplies of a placed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Every object that the mode's SDC names must exist, and every endpoint must be constrained. The SDC is read
# as sign-off reads it, with the scan controls held, and not as the flow reads it.
unset -nocomplain ::env(FLOW_SCAN_FREE)
with_output_to_variable sdc_messages { read_sdc $::env(MODE_SDC) }
foreach line [split $sdc_messages "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "$::env(MODE_SDC): $line"
  }
}
with_output_to_variable setup_messages { check_setup -verbose }
foreach line [split [string trim $setup_messages] "\n"] {
  if { [string trim $line] ne "" } {
    lappend failures "check_setup: $line"
  }
}

# Macros
# Fixed, inside the core and west of the strip line, on the manufacturing grid, R0 or MX, and apart.
set core [$block getCoreArea]
set strip [expr { round($::env(STRIP_X) * $dbu) }]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMax] > $strip } {
    lappend failures "macro $name reaches into the east strip"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Pins
# Only the east edge's own pins lie east of the strip line. The TopMetal1 supply straps cover the whole block.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if { [$box xMax] > $strip && [$box xMax] != [$die xMax] } {
      lappend failures "pin [$bterm getName] lies in the east strip"
    }
  }
}

# Supplies
# Every supply pin of every instance is on a supply net, and each supply net reaches its block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend failures "power grid of [$net getName]: $message"
    }
  }
}

# Standard cells
if { [catch { check_placement -verbose } message] } {
  lappend failures "placement: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] check failures on $::env(ODB) with $::env(MODE_SDC)"
}
puts "Checks passed on $::env(ODB) with $::env(MODE_SDC)"
