# Drivers beside the macro input pins that break their slew limit on the routed layout
# The SRAM views limit input transition to 0.5952 ns at the slow corner and 0.38 ns at the fast one. On the narrow
# outline's first ECO a map bank's address pin at the end of 790 um of wire from a placement buffer read 0.885 ns,
# and a shared tie cell's net to eight row-buffer mask pins, routed with detours, read 0.83 ns. The resizer left both
# (a tie's net is constant to it, and the long net was not reported as repaired). Here each macro input pin that
# the timer reports over its limit gets its own driver beside the pin: a tie cell of the same kind for a tied pin,
# and otherwise a buffer, whose input then ends the long net on a cell input that limit repair can meet. Pins of
# one macro on one net within GROUP_UM of each other share the new cell.

namespace eval eco_macro_pins {
  variable group_um 40.0
  variable buffer_master sg13g2_buf_4
  variable serial 0

  # Macro input pins over their slew limit at any loaded corner, from the timer's report
  # A line that is not a header, a rule or a violation stops the run.
  proc violators { report_file } {
    report_check_types -max_slew -violators -digits 3 > $report_file
    set channel [open $report_file]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    foreach line $lines {
      set line [string trim $line]
      if { $line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
           || [regexp {^-+$} $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name] } {
        error "eco_macro_pins: unparsed line in $report_file: $line"
      }
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        # Registers' cells carry an escaped name that the report prints as it is; no macro here has one
        if { [string first "\\" $name] < 0 } {
          error "eco_macro_pins: no pin $name, which $report_file reports"
        }
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || ![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      dict set pins [$iterm getInst]/[[$iterm getMTerm] getName] $iterm
    }
    return [dict values $pins]
  }

  proc net_driver { net } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        return $iterm
      }
    }
    return "NULL"
  }

  # Lower left corner of a cell centred on the pin, just outside the macro's halo on the pin's edge
  proc beside_pin { iterm master } {
    set block [ord::get_db_block]
    set halo [expr { round($::env(MACRO_ROW_HALO) * [$block getDbUnitsPerMicron]) }]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set macro_box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2 }]
    if { [$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 } {
      set y [expr { [$macro_box yMax] + $halo }]
    } else {
      set y [expr { [$macro_box yMin] - $halo - $row_height }]
    }
    return [list $x $y]
  }

  proc pin_x { iterm } {
    set box [$iterm getBBox]
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }

  # Returns the number of cells added
  proc repair { report_file } {
    variable group_um
    variable buffer_master
    set block [ord::get_db_block]
    set db [ord::get_db]
    set reach [expr { round($group_um * [$block getDbUnitsPerMicron]) }]

    # Pins by macro and net, west to east
    set groups {}
    foreach iterm [violators $report_file] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      dict lappend groups "[[$iterm getInst] getName] [$net getName]" [list [pin_x $iterm] $iterm]
    }

    set added 0
    foreach key [lsort [dict keys $groups]] {
      set pins [lsort -integer -index 0 [dict get $groups $key]]
      set net [[lindex $pins 0 1] getNet]
      set driver [net_driver $net]
      if { $driver eq "NULL" } {
        error "eco_macro_pins: net [$net getName] has no driver"
      }
      set driver_master [[$driver getInst] getMaster]
      set tied [string match sg13g2_tie* [$driver_master getName]]
      set master [expr { $tied ? $driver_master : [$db findMaster $buffer_master] }]

      # Runs of pins within reach of the first of the run
      set runs {}
      set run {}
      foreach entry $pins {
        if { [llength $run] && [lindex $entry 0] - [lindex $run 0 0] > $reach } {
          lappend runs $run
          set run {}
        }
        lappend run $entry
      }
      lappend runs $run

      foreach run $runs {
        # A name that no cell or net has yet, since a second round adds to the first round's cells
        variable serial
        while { [$block findInst "eco_macro_pin_$serial"] ne "NULL" || [$block findNet "eco_macro_pin_${serial}_net"] ne "NULL" } {
          incr serial
        }
        set name "eco_macro_pin_$serial"
        set cell [odb::dbInst_create $block $master $name]
        set pin_net [odb::dbNet_create $block "${name}_net"]
        foreach entry $run {
          set iterm [lindex $entry 1]
          $iterm disconnect
          $iterm connect $pin_net
        }
        foreach cell_iterm [$cell getITerms] {
          if { [$cell_iterm isOutputSignal] } {
            $cell_iterm connect $pin_net
          } elseif { !$tied && [$cell_iterm isInputSignal] } {
            $cell_iterm connect $net
          }
        }
        set middle [lindex $run [expr { [llength $run] / 2 }] 1]
        lassign [beside_pin $middle $master] x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        puts "ECO macro pins: [llength $run] pins of [lindex $key 0] on [$net getName] moved to\
          [expr { $tied ? {a tie cell} : {a buffer} }] $name, from [[$driver getInst] getName] ([$driver_master getName])"
        incr added
      }

      # A tie cell left without loads goes, with its net
      if { $tied && [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
    puts "ECO macro pins: $added cells added beside macro input pins over their slew limit"
    return $added
  }
}

# Delay cells on scan-data pins that still miss hold on the routed layout
# A flop's scan-data input is timed against the clock like its data input, but the only paths into it come from the
# chain's previous flop, with almost a whole period of setup slack. On the narrow outline one such pin missed hold by
# 2 ps at the fast corner after the first round, and the resizer, which judged it within its margin, added nothing.
# Each scan-data pin under zero hold slack on the extracted parasitics gets a delay cell of its own beside the flop.
namespace eval eco_scan_hold {
  variable delay_master sg13g2_dlygate4sd1_1

  proc repair {} {
    variable delay_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $delay_master]
    set added 0
    foreach path_end [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" || [[$iterm getMTerm] getName] ne "SCD" } {
        continue
      }
      set net [$iterm getNet]
      set flop [$iterm getInst]
      set serial 0
      while { [$block findInst "eco_scan_hold_$serial"] ne "NULL" || [$block findNet "eco_scan_hold_${serial}_net"] ne "NULL" } {
        incr serial
      }
      set name "eco_scan_hold_$serial"
      set cell [odb::dbInst_create $block $master $name]
      set pin_net [odb::dbNet_create $block "${name}_net"]
      $iterm disconnect
      $iterm connect $pin_net
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $pin_net
      set location [$flop getLocation]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      puts [format "ECO scan hold: %s at %.4f ns gets delay cell %s" [get_full_name $pin] [expr { [$path_end slack] * 1e9 }] $name]
      incr added
    }
    puts "ECO scan hold: $added delay cells on scan-data pins under zero hold slack"
    return $added
  }
}
