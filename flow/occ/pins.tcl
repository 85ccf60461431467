# Pin sheet: each edge's ports in order, west to east on north and south, south to north on east and west

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
set die_y0 [expr { [$die yMin] / double($dbu) }]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set core_x0 [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_y0 [expr { [[$block getCoreArea] yMin] / double($dbu) }]

# Hub streams on the south edge
# Vector in sits under the row-buffer stack. Map in ends just west of the map banks' slot and map out starts
# just east of it, so both reach their banks through the slot. The stack and the slot are found as the
# floorplan places them, 150 um in from the west edge and 100 um wide west of the east bank pair, which ends
# one halo west of the strip line.
set hub_pitch 4.8
proc master_width { name } {
  set master [[ord::get_db] findMaster $name]
  return [expr { [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
set stack_center [expr { $core_x0 + 150.0 + [master_width RM_IHPSG13_1P_256x48_c2_bm_bist] / 2 }]
set east_end [expr { floor(($::env(STRIP_X) - $::env(MACRO_ROW_HALO)) / 0.48) * 0.48 }]
set slot_center [expr { $east_end - [master_width RM_IHPSG13_2P_256x32_c2_bm_bist] - 50.0 }]
set vec_in [concat vec_in_valid vec_in_ready [bus vec_in_data 46]]
set map_in [concat map_in_valid map_in_ready [bus map_in_data 32]]
set map_out [concat map_out_valid map_out_ready [bus map_out_data 32]]
set south {}
lappend south [expr { $stack_center - ([llength $vec_in] - 1) * $hub_pitch / 2 }] $vec_in
lappend south [expr { $slot_center - 10.0 - ([llength $map_in] - 1) * $hub_pitch }] $map_in
lappend south [expr { $slot_center + 10.0 }] $map_out

# Fabric port and frame sequencer on the west edge, spread along it
set ahb [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] \
  ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
set west_pins [concat fab_clk fab_rst_n $ahb frame_start frame_done irq]
set west_pitch 12.0
set west [list [expr { ($die_y0 + $die_y1) / 2 - ([llength $west_pins] - 1) * $west_pitch / 2 }] $west_pins]

# Core clock and reset on the north edge, above the evidence logic
set north [list 1600.0 {core_clk core_rst_n}]
set north_pitch 9.6

# Scan on the east edge, above the map banks
set east [list 700.0 [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]]
set east_pitch 12.0

proc place_edge { groups layer pitch fixed_coordinate horizontal } {
  foreach { start pins } $groups {
    set position $start
    foreach pin $pins {
      if { $horizontal } {
        set location [list $position $fixed_coordinate]
      } else {
        set location [list $fixed_coordinate $position]
      }
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      set position [expr { $position + $pitch }]
    }
  }
}

place_edge $south Metal2 $hub_pitch $die_y0 1
place_edge $north Metal2 $north_pitch $die_y1 1
place_edge $west Metal3 $west_pitch $die_x0 0
place_edge $east Metal3 $east_pitch $die_x1 0

# Every port has its place in the sheet
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] is missing from the pin sheet"
  }
}

# Pin file for hand-off and for comparing outlines
write_pin_placement $::env(RESULTS_DIR)/occ_pins.tcl
