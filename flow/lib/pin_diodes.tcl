# Antenna diodes beside macro inputs and block inputs
# An SRAM input's gate area is 0.2 um2, and the SRAM's own wire behind the pin already takes up to 41% of the
# technology LEF's cumulative ratio of 200 (ANTENNAMAXAREACAR up to 82.4). check_antennas and repair_antennas see
# only the routed wire, so a route that joins the pin's driver through a higher metal than the pin can leave the
# gate over the limit once the metal inside the macro is counted. Every macro input therefore gets a diode of its
# own beside the pin. Each input port of the block gets one beside its pin and one beside each cell input on its
# net, so that the chip's wire to the pin finds a diode in the block whatever its own route.
#
# pin_diodes::add gives every such pin a diode of its own on the free site nearest the pin. It can run again after a
# repair, when each pin keeps the diode it has and a pin that a new buffer has moved to a net of its own gets a new
# one there. The new diodes stand on free sites and need no legalization, but the nets they join must be routed.

namespace eval pin_diodes {
  variable master_name sg13g2_antennanp
  # A diode on the pin's net this far from the pin (Manhattan, cell centre to pin centre) serves as its own
  variable reach_um 25.0
  variable serial 0

  # Free sites of every row, as strings of 0 (free) and 1 (taken), with the rows grouped by height
  proc occupancy {} {
    set block [ord::get_db_block]
    set rows {}
    set row_index 0
    foreach row [$block getRows] {
      lassign [$row getOrigin] x y
      set sites [$row getSiteCount]
      dict set rows $row_index [list $row $x $y [[$row getSite] getWidth] $sites [$row getOrient] \
        [string repeat 0 $sites]]
      incr row_index
    }
    set by_y {}
    dict for {index entry} $rows {
      dict lappend by_y [lindex $entry 2] $index
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
      if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
        if { ![dict exists $by_y $y] } {
          continue
        }
        foreach index [dict get $by_y $y] {
          set entry [dict get $rows $index]
          lassign $entry row x0 - width sites - free
          set first [expr { max(0, ([$box xMin] - $x0) / $width) }]
          set last [expr { min($sites - 1, ([$box xMax] - $x0 + $width - 1) / $width - 1) }]
          if { $first <= $last } {
            set free [string replace $free $first $last [string repeat 1 [expr { $last - $first + 1 }]]]
            dict set rows $index [lreplace $entry 6 6 $free]
          }
        }
      }
    }
    return [list $rows $by_y]
  }

  # Nearest free span of a cell's width to centre x in one row: {x distance} or {}
  proc nearest_in_row { entry cell_x cell_sites } {
    lassign $entry - x0 - width sites - free
    set want [string repeat 0 $cell_sites]
    set site [expr { round(double($cell_x - $x0) / $width) }]
    set site [expr { min(max($site, 0), $sites - $cell_sites) }]
    set best {}
    set right [string first $want $free $site]
    if { $right >= 0 } {
      set best $right
    }
    set left [string last $want $free [expr { $site + $cell_sites - 1 }]]
    if { $left >= 0 && ($best eq "" || abs($left - $site) < abs($best - $site)) } {
      set best $left
    }
    if { $best eq "" } {
      return {}
    }
    return [list $best [expr { abs($best - $site) * $width }]]
  }

  # Pins that need a diode: {iterm-or-bterm net x y label} with the pin's centre in database units
  proc targets {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [lsort -command compare_names [$block getInsts]] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } {
          continue
        }
        set box [$iterm getBBox]
        lappend found [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }] "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [lsort -command compare_names [$block getBTerms]] {
      set net [$bterm getNet]
      if { $net eq "NULL" || [$bterm getSigType] in { POWER GROUND } || [$bterm getIoType] ne "INPUT" } {
        continue
      }
      set box [$bterm getBBox]
      lappend found [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }] [$bterm getName]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || [$inst getMaster] eq [diode_master] || ![$inst isPlaced]
             || [[$inst getMaster] isBlock] } {
          continue
        }
        set box [$inst getBBox]
        lappend found [list $net [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }] "[$bterm getName]:[$inst getName]"]
      }
    }
    return $found
  }

  proc compare_names { a b } {
    return [string compare [$a getName] [$b getName]]
  }

  proc diode_master {} {
    variable master_name
    set master [[ord::get_db] findMaster $master_name]
    if { $master eq "NULL" } {
      error "pin_diodes: no master $master_name"
    }
    return $master
  }

  # Centres of the placed diodes, by net
  proc placed_diodes {} {
    set master [diode_master]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst getMaster] ne $master || ![$inst isPlaced] } {
        continue
      }
      set net [[$inst findITerm A] getNet]
      if { $net ne "NULL" } {
        set box [$inst getBBox]
        dict lappend found [$net getName] [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
          [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    return $found
  }

  # The nearest diode of a list that no other pin has taken: {index distance} in database units, or {} with none
  proc nearest_diode { centres taken x y } {
    set best {}
    set index 0
    foreach centre $centres {
      if { $index ni $taken } {
        set distance [expr { abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) }]
        if { $best eq "" || $distance < [lindex $best 1] } {
          set best [list $index $distance]
        }
      }
      incr index
    }
    return $best
  }

  # A diode of its own for every target: a diode on the target's net that no other target has taken serves if it
  # stands within reach_um or no nearer than the nearest free site; otherwise a new one goes on that site. Returns
  # the number added.
  proc add { report_file } {
    variable reach_um
    variable serial
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr { round($reach_um * $dbu) }]
    set master [diode_master]
    set cell_width [$master getWidth]
    set cell_height [$master getHeight]

    lassign [occupancy] rows by_y
    set heights [lsort -integer [dict keys $by_y]]
    set diodes [placed_diodes]
    set taken {}
    set report [open $report_file w]
    puts $report "pin,net,diode,distance_um"
    set added 0
    set kept 0
    set farthest 0
    foreach target [targets] {
      lassign $target net pin_x pin_y label
      set net_name [$net getName]
      set centres [expr { [dict exists $diodes $net_name] ? [dict get $diodes $net_name] : {} }]
      set owned [expr { [dict exists $taken $net_name] ? [dict get $taken $net_name] : {} }]
      set existing [nearest_diode $centres $owned $pin_x $pin_y]
      if { $existing ne "" && [lindex $existing 1] <= $reach } {
        dict lappend taken $net_name [lindex $existing 0]
        incr kept
        continue
      }
      # Rows outward from the pin's height until a row's distance alone exceeds the best found
      set order [lsort -integer -index 0 [lmap y $heights {
        list [expr { abs($y + $cell_height / 2 - $pin_y) }] $y
      }]]
      set best {}
      foreach pair $order {
        lassign $pair dy y
        if { $best ne "" && $dy >= [lindex $best 0] } {
          break
        }
        foreach index [dict get $by_y $y] {
          set entry [dict get $rows $index]
          set cell_sites [expr { $cell_width / [lindex $entry 3] }]
          set found [nearest_in_row $entry [expr { $pin_x - $cell_width / 2 }] $cell_sites]
          if { $found eq "" } {
            continue
          }
          set x [expr { [lindex $entry 1] + [lindex $found 0] * [lindex $entry 3] }]
          set cost [expr { abs($x + $cell_width / 2 - $pin_x) + $dy }]
          if { $best eq "" || $cost < [lindex $best 0] } {
            set best [list $cost $index [lindex $found 0] $x $y]
          }
        }
      }
      if { $existing ne "" && ($best eq "" || [lindex $existing 1] <= [lindex $best 0]) } {
        dict lappend taken $net_name [lindex $existing 0]
        incr kept
        continue
      }
      if { $best eq "" } {
        close $report
        error "pin_diodes: no free site for a diode beside $label"
      }
      lassign $best cost index site x y
      set entry [dict get $rows $index]
      set cell_sites [expr { $cell_width / [lindex $entry 3] }]
      dict set rows $index [lreplace $entry 6 6 [string replace [lindex $entry 6] $site \
        [expr { $site + $cell_sites - 1 }] [string repeat 1 $cell_sites]]]

      while { [$block findInst [set name "pin_diode_$serial"]] ne "NULL" } {
        incr serial
      }
      set diode [odb::dbInst_create $block $master $name]
      $diode setOrient [lindex $entry 5]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      dict lappend taken $net_name [llength $centres]
      dict lappend diodes $net_name [list [expr { $x + $cell_width / 2 }] [expr { $y + $cell_height / 2 }]]
      puts $report [format "%s,%s,%s,%.2f" $label $net_name $name [expr { double($cost) / $dbu }]]
      set farthest [expr { max($farthest, $cost) }]
      incr added
    }
    close $report
    global_connect
    puts [format "Pin diodes: %d added, %d pins kept a diode of their own; farthest new diode %.2f um from its pin" \
      $added $kept [expr { double($farthest) / $dbu }]]
    return $added
  }
}
