# Capture registers and input drivers at the SRAM pins, placed before resizing and legalized with the rest

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_ROW_HALO) * $dbu) }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set driver_master [[ord::get_db] findMaster sg13g2_buf_2]
set row_buffer_masters { RM_IHPSG13_1P_256x48_c2_bm_bist }

# Lower left corner that puts a cell centred on a pin, the given number of rows out from the macro's halo.
# The pins of every SRAM lie on one long edge, above or below its centre.
proc beside_pin { iterm master rows_out halo row_height } {
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2 }]
  if { [$pin_box yMin] > ([$macro_box yMin] + [$macro_box yMax]) / 2 } {
    set y [expr { [$macro_box yMax] + $halo + $rows_out * $row_height }]
  } else {
    set y [expr { [$macro_box yMin] - $halo - ($rows_out + 1) * $row_height }]
  }
  return [list $x $y]
}

# Loads of an SRAM output, with every buffer in front of them taken out; returns the count taken out
proc take_out_buffers { net } {
  set taken 0
  set found 1
  while { $found } {
    set found 0
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if { ![$load isInputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]] } {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      if { $output eq "NULL" || [llength [$output getBTerms]] } {
        continue
      }
      foreach moved [$output getITerms] {
        if { [$moved getInst] ne $buffer } {
          $moved disconnect
          $moved connect $net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr taken
      set found 1
      break
    }
  }
  return $taken
}

proc net_driver_master { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

set registers 0
set drivers 0
set unbuffered 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }

    # Capture registers, in the first row outside the halo
    # Global placement pulls them toward the logic they feed, but the read leaves little of the period and
    # an SRAM output may drive only 64 fF. Timing-driven placement can put a buffer between an output and its
    # register, which then hid the register from this step: on the base outline of run 1d119b7 20 capture
    # registers stayed up to 640 um from their pins and the read path kept +0.045 ns. Such a buffer is taken out.
    if { [$iterm isOutputSignal] } {
      incr unbuffered [take_out_buffers $net]
      foreach load [$net getITerms] {
        set register [$load getInst]
        if { [$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$register findITerm CLK] ne "NULL" } {
          lassign [beside_pin $iterm [$register getMaster] 0 $halo $row_height] x y
          $register setLocation $x $y
          $register setPlacementStatus PLACED
          incr registers
        }
      }
      continue
    }

    # Row-buffer inputs, two rows further out
    # The pin then sees a few microns of wire, and the long net from the logic ends on a cell input, whose
    # limit repair can meet. Clock pins and tied inputs keep their nets.
    set pin_name [[$iterm getMTerm] getName]
    if { [[$macro getMaster] getName] ni $row_buffer_masters || [string match *CLK $pin_name]
         || [string match sg13g2_tie* [net_driver_master $net]] } {
      continue
    }
    set driver [odb::dbInst_create $block $driver_master "sram_input_driver_$drivers"]
    set pin_net [odb::dbNet_create $block "sram_input_$drivers"]
    $iterm disconnect
    $iterm connect $pin_net
    [$driver findITerm X] connect $pin_net
    [$driver findITerm A] connect $net
    lassign [beside_pin $iterm $driver_master 2 $halo $row_height] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr drivers
  }
}
puts "SRAM pins: $registers capture registers moved to their output pins, $unbuffered buffers taken out in front of them,\
  $drivers row-buffer inputs given a driver"
if { $registers == 0 || $drivers == 0 } {
  error "no capture register or row-buffer input found at the SRAM pins"
}
