# Feed points for sign-off's IR-drop check: where the chip's TopMetal2 straps cross the block's TopMetal1 straps
# of the same net. The crossings' heights are the integration notes' (Power). Prints the [power] table.
# openroad -no_init -no_splash -exit scripts/power_sources.tcl with ODB set

if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts stderr "ODB names no readable database"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set crossings {
  VDD {110.0 410.0 710.0 1010.0 1310.0}
  VSS {160.0 460.0 760.0 1060.0 1360.0}
}

puts "\[power\]"
foreach { net_name heights } $crossings {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    puts stderr "no net $net_name"
    exit 1
  }
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      set y_min [expr { [$box yMin] / double($dbu) }]
      set y_max [expr { [$box yMax] / double($dbu) }]
      foreach height $heights {
        if { $height < $y_min || $height > $y_max } {
          puts stderr "$net_name strap at x = [expr { [$box xMin] / double($dbu) }] does not reach y = $height"
          exit 1
        }
      }
      lappend centers [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    }
  }
  if { ![llength $centers] } {
    puts stderr "$net_name has no TopMetal1 strap"
    exit 1
  }
  set points {}
  foreach x [lsort -real $centers] {
    foreach height $heights {
      lappend points [format {["TopMetal1", %.2f, %.1f]} $x $height]
    }
  }
  puts "sources.$net_name = \["
  for { set i 0 } { $i < [llength $points] } { incr i 5 } {
    puts "  [join [lrange $points $i [expr { $i + 4 }]] {, }],"
  }
  puts "\]"
}
