# SRAM clock pins behind a buffer of their own
# The tree builder gives macros a tree of their own, clocked well ahead of the registers beside them. A buffer
# in front of each SRAM's clock pins is taken like a clock gate instead: it hangs from the top of the tree and
# gets the delay chain that balances its pins with the registers.

# A macro pin on the net of a clock port. The BIST clocks are tied off and stay as they are.
proc is_macro_clock_pin { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return 1
    }
  }
  return 0
}

proc buffer_macro_clock_pins { master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set halo [expr { round($::env(MACRO_ROW_HALO) * [$block getDbUnitsPerMicron]) }]
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if { [is_macro_clock_pin $iterm] } {
        lappend pins $iterm
      }
    }
    if { [llength $pins] == 0 } {
      continue
    }

    # Beside the pins, just beyond the macro's row halo
    set x 0
    set y 0
    foreach iterm $pins {
      set box [$iterm getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set x [expr { $x / [llength $pins] - [$master getWidth] / 2 }]
    set y [expr { $y / [llength $pins] }]
    set box [$inst getBBox]
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $halo - [$master getHeight] }]
    } else {
      set y [expr { [$box yMax] + $halo }]
    }

    incr count
    set buffer [odb::dbInst_create $block $master clock_macro_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock [[lindex $pins 0] getNet]
    set net [odb::dbNet_create $block clock_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
  }
  if { $count == 0 } {
    error "no macro clock pin on the net of a clock port"
  }
  puts "Clock tree: $count SRAMs behind a clock buffer of their own"
}
