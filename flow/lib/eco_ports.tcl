# Port nets that routing took round a detour
# On the narrow outline of run a60908c, global routing took ahb_hready's net from its west pin to its input buffer,
# 432 um further south on the same edge, by way of 3,396 um of wire that reached 980 um into the core (0.632 pF at
# the typical corner, against 0.074 pF for the base outline's straight route). Sign-off's flat timing, with the
# port's driving cell, met; but the hand-off view, written without a driving cell, read the pin's setup 0.81 ns
# later than the flat block, and the chip would see 0.63 pF at the pin. No other port net of either outline was
# longer than its pins' span by more than a fifth plus 30 um (scripts/check_views.tcl and this file's report on
# run a60908c's databases). A port net over that bound has its cells, the port buffer and any antenna diode, moved
# beside its pin, so that the port net is short and the buffer's other net is routed again.

# Long input port nets
# A Liberty view gives an input one pin capacitance, and setup and hold values written with an ideal transition at
# the pin, so the wire between the pin and the input buffer counts as a lumped load on the chip's driver. On the
# narrow outline of run 1069976, frame_start's input buffer stood 940 um from its pin (1,127 um of wire, 0.196 pF),
# and the views check read its setup and hold 0.089 ns off the flat block at the slow corner. Every input port
# net longer than 100 um is moved too, so that the pin sees its buffer and a few microns of wire; the buffer then
# drives the long net, which the ECO's repair sizes for.

namespace eval eco_ports {
  variable ratio 1.2
  variable allowance_um 30.0
  variable input_um 100.0
  # A port net with more cells than a buffer and its diodes is not a port buffer's net, and is only reported
  variable most_cells 4

  # Routed length of a net's wire in um, from its path segments; -1 for a net without a wire
  proc routed_length { net } {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      return -1
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while { 1 } {
      set op [$decoder next]
      if { $op == $odb::dbWireDecoder_END_DECODE } {
        break
      }
      if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
           || $op == $odb::dbWireDecoder_SHORT } {
        set last {}
      } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [$decoder getPoint]
        if { [llength $last] } {
          set length [expr { $length + abs([lindex $point 0] - [lindex $last 0])
                                     + abs([lindex $point 1] - [lindex $last 1]) }]
        }
        set last $point
      }
    }
    return [expr { $length / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  }

  # Half perimeter of the box round a net's pins, in um
  proc span { net } {
    set box [$net getTermBBox]
    return [expr { ([$box dx] + [$box dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
  }

  # Signal nets of the block's ports whose wire is longer than the detour bound, and input port nets longer than
  # input_um: {net length span} for each
  proc detoured {} {
    variable ratio
    variable allowance_um
    variable input_um
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set length [routed_length $net]
      set bound [expr { $ratio * [span $net] + $allowance_um }]
      if { [$bterm getIoType] eq "INPUT" } {
        set bound [expr { min($bound, $input_um) }]
      }
      if { $length > $bound } {
        lappend found [list $net $length [span $net]]
      }
    }
    return $found
  }

  # Moves the cells of each detoured port net to the core's edge beside the pin; the legalizer then places them.
  # Returns the number of nets whose cells moved.
  proc move_to_pins { report_file } {
    variable most_cells
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set channel [open $report_file w]
    puts $channel "net length_um span_um action"
    set moved 0
    foreach entry [detoured] {
      lassign $entry net length span
      set name [$net getName]
      set iterms [$net getITerms]
      set bterm [lindex [$net getBTerms] 0]
      set figures [format "%s %.1f %.1f" $name $length $span]
      if { [llength $iterms] == 0 || [llength $iterms] > $most_cells } {
        puts $channel "$figures left: [llength $iterms] cells on the net"
        puts "ECO ports: $name, [format %.0f $length] um routed over a span of [format %.0f $span] um, left\
          with [llength $iterms] cells on the net"
        continue
      }
      # A port buffer stands FIRM at its pin from global placement on, so its net's detour lies in the routing
      set fixed {}
      foreach iterm $iterms {
        if { [[$iterm getInst] isFixed] || [[[$iterm getInst] getMaster] isBlock] } {
          lappend fixed [[$iterm getInst] getName]
        }
      }
      if { [llength $fixed] } {
        puts $channel "$figures left: [join $fixed { }] fixed"
        puts "ECO ports: $name, [format %.0f $length] um routed over a span of [format %.0f $span] um, left\
          with its fixed cells [join $fixed {, }]"
        continue
      }
      set pin [$bterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set names {}
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set left [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
        set bottom [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
        $inst setLocation $left $bottom
        lappend names [$inst getName]
      }
      puts $channel "$figures moved: $names"
      puts "ECO ports: $name, [format %.0f $length] um routed over a span of [format %.0f $span] um: [join $names {, }]\
        moved beside the pin"
      incr moved
    }
    close $channel
    puts "ECO ports: $moved port nets' cells moved beside their pins"
    return $moved
  }

  # Every port's routed wire from its pin to its cells, with the cells and their distance from the pin
  proc report_wires { path } {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set channel [open $path w]
    puts $channel "port,direction,cells,masters,distance_um,wire_um"
    set longest 0.0
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      dict set bterms [$bterm getName] $bterm
    }
    foreach name [lsort -dictionary [dict keys $bterms]] {
      set bterm [dict get $bterms $name]
      set net [$bterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [$bterm getBBox]
      set names {}
      set masters {}
      set distance 0
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend names [[$iterm getInst] getName]
        lappend masters [[[$iterm getInst] getMaster] getName]
        set distance [expr { max($distance, abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                                            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) }]
      }
      # An unread input has no cell and no wire
      set wire [routed_length $net]
      set longest [expr { max($longest, $wire) }]
      puts $channel [format "%s,%s,%s,%s,%.1f,%s" [$bterm getName] [string tolower [$bterm getIoType]] [join $names " "] \
        [join $masters " "] [expr { $distance / double($dbu) }] [expr { $wire < 0 ? "" : [format %.1f $wire] }]]
    }
    close $channel
    puts [format "ECO ports: the longest port wire is %.1f um (%s)" $longest $path]
  }
}
