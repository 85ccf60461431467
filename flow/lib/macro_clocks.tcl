# SRAM clock pins on the register tree
# The tree builder gives macros a tree of their own, clocked apart from the registers beside them. So their
# clock pins leave the clock net before the tree is built, and join its nearest leaf with room afterwards.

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

proc detach_macro_clock_pins { } {
  set ::macro_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [is_macro_clock_pin $iterm] } {
        lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  puts "Clock tree: [llength $::macro_clock_pins] SRAM clock pins taken off their nets"
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Leaves of the register tree below a net, through cells of one input and one output. A net that drives a
# clock gate belongs to the branch that the tree builder balances for the gated registers, which is early.
proc tree_leaves { net } {
  set leaves {}
  set registers 0
  set gates 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } {
        incr inputs
      } elseif { [$pin isOutputSignal] } {
        lappend outputs $pin
      }
    }
    if { $inputs == 1 && [llength $outputs] == 1 } {
      if { [[lindex $outputs 0] getNet] ne "NULL" } {
        set leaves [concat $leaves [tree_leaves [[lindex $outputs 0] getNet]]]
      }
    } elseif { [$inst findITerm GCLK] ne "NULL" } {
      incr gates
    } else {
      incr registers
    }
  }
  if { $registers && !$gates } {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver_location { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc attach_macro_clock_pins { max_sinks } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves_of {}
  foreach entry $::macro_clock_pins {
    lassign $entry iterm net_name
    if { ![dict exists $leaves_of $net_name] } {
      dict set leaves_of $net_name [tree_leaves [$block findNet $net_name]]
    }
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best NULL
    foreach leaf [dict get $leaves_of $net_name] {
      if { [sink_count $leaf] >= $max_sinks } {
        continue
      }
      lassign [net_driver_location $leaf] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "NULL" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best eq "NULL" } {
      error "no leaf of $net_name has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "Clock tree: %s/%s on %s, %d sinks, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] [sink_count $best] [expr { $best_distance / double($dbu) }]]
  }
}
