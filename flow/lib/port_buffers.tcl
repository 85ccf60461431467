# Port buffers at their pins
# Each signal port has one buffer, which stands in the row beside its pin and is FIRM from global placement on, so
# that placement, the tree and every repair see the port where it is. The flow's own buffer_ports ran before global
# placement and let the placer put the buffers among their loads: on run f16c470 frame_start's buffer stood 940 um
# from its pin and output drivers up to 1,206 um. FIRM cells are kept by remove_buffers and never resized by the
# repairs, so each input buffer is sized here for the net that it drives once global placement has placed its loads.

namespace eval port_buffers {
  # An input buffer is the smallest whose transition at the slow corner stays within this, an output buffer at least
  # the SDC's driving cell
  variable target_slew 0.25
  variable input_masters { sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }
  variable output_masters { sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 }
  # Rows searched on each side of the pin's row
  variable row_reach 12

  # {bterm buffer} of each signal port whose net holds exactly one buffer and nothing else
  proc find {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set iterms [$net getITerms]
      if { [llength $iterms] != 1 } {
        continue
      }
      set inst [[lindex $iterms 0] getInst]
      if { [[$inst getMaster] getType] ne "CORE" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        continue
      }
      lappend found [list $bterm $inst]
    }
    return $found
  }

  proc pin_center { bterm } {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }

  # Free place nearest x in a row, or {} with none: occupied is a list of {x0 x1}
  proc nearest_free { x width row_x0 row_x1 site occupied } {
    set candidates [list [expr { min(max($x, $row_x0), $row_x1 - $width) }]]
    foreach span $occupied {
      lappend candidates [lindex $span 1] [expr { [lindex $span 0] - $width }]
    }
    set best {}
    foreach candidate $candidates {
      set candidate [expr { $row_x0 + round(double($candidate - $row_x0) / $site) * $site }]
      if { $candidate < $row_x0 || $candidate + $width > $row_x1 } {
        continue
      }
      set free 1
      foreach span $occupied {
        if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
          set free 0
          break
        }
      }
      if { $free && ($best eq "" || abs($candidate - $x) < abs($best - $x)) } {
        set best $candidate
      }
    }
    return $best
  }

  # Each buffer on a free site of the row nearest its pin, in pin order, clear of fixed cells and of each other
  proc place { pairs } {
    variable row_reach
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
      dict lappend rows [lindex [$row getOrigin] 1] $row
    }
    set heights [lsort -integer [dict keys $rows]]

    # Fixed cells already in the rows
    set buffers [lmap pair $pairs { lindex $pair 1 }]
    set occupied {}
    foreach inst [$block getInsts] {
      if { [$inst isFixed] && ![[$inst getMaster] isBlock] && $inst ni $buffers } {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
      }
    }

    set placed 0
    set farthest 0
    foreach pair [lsort -command compare_pins $pairs] {
      lassign $pair bterm inst
      lassign [pin_center $bterm] pin_x pin_y
      set master [$inst getMaster]
      set width [$master getWidth]
      set best {}
      # The pin's row, then rows further out
      set nearest 0
      set index 0
      foreach height $heights {
        if { abs($height - $pin_y) < abs([lindex $heights $nearest] - $pin_y) } {
          set nearest $index
        }
        incr index
      }
      set first [expr { max(0, $nearest - $row_reach) }]
      set last [expr { min([llength $heights] - 1, $nearest + $row_reach) }]
      foreach height [lrange $heights $first $last] {
        foreach row [dict get $rows $height] {
          set row_box [$row getBBox]
          set spans [expr { [dict exists $occupied $height] ? [dict get $occupied $height] : {} }]
          set x [nearest_free [expr { $pin_x - $width / 2 }] $width [$row_box xMin] [$row_box xMax] \
                   [[$row getSite] getWidth] $spans]
          if { $x eq "" } {
            continue
          }
          set cost [expr { abs($x + $width / 2 - $pin_x) + abs($height + [$master getHeight] / 2 - $pin_y) }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $x $height [$row getOrient]]
          }
        }
      }
      if { $best eq "" } {
        error "port_buffers: no free site within $row_reach rows of [$bterm getName]"
      }
      lassign $best cost x y orient
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr { $x + $width }]]
      set farthest [expr { max($farthest, $cost) }]
      incr placed
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "Port buffers: %d placed beside their pins, the farthest %.1f um from its pin" $placed \
      [expr { $farthest / double($dbu) }]]
  }

  # Pins in order along the die's edges
  proc compare_pins { a b } {
    lassign [pin_center [lindex $a 0]] ax ay
    lassign [pin_center [lindex $b 0]] bx by
    if { $ay != $by } {
      return [expr { $ay < $by ? -1 : 1 }]
    }
    return [expr { $ax < $bx ? -1 : ($ax > $bx ? 1 : 0) }]
  }

  # Each buffer the smallest of its list whose output transition stays within the target on the placed loads
  proc size { pairs } {
    variable target_slew
    variable input_masters
    variable output_masters
    estimate_parasitics -placement
    set counts {}
    foreach pair $pairs {
      lassign $pair bterm inst
      set masters [expr { [$bterm getIoType] eq "INPUT" ? $input_masters : $output_masters }]
      set output [get_pins [$inst getName]/X]
      foreach name $masters {
        $inst swapMaster [[ord::get_db] findMaster $name]
        if { [get_property $output slew_max] <= $target_slew } {
          break
        }
      }
      dict incr counts [[$inst getMaster] getName]
    }
    puts "Port buffers sized: [join [lmap {name count} $counts { format {%d %s} $count $name }] {, }]"
  }
}
