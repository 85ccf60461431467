# Registers and drivers go to the SRAM pins first, so that the chains are stitched by their final places
source [file join [file dirname [info script]] sram_pins.tcl]

source [file join [file dirname [info script]] ../lib/scan.tcl]
scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt

# Scan port buffers
# Ports are buffered before global placement, when the scan ports still had no logic, and stitching
# removes the output buffers of the tied-off scan outputs. Each scan port gets its buffer here, which
# global_place.tcl then sizes and fixes at the pin with the other port buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(scan_in|scan_out)\[([0-9]+)\]$} $name -> bus bit] } {
    continue
  }
  set port_net [$bterm getNet]
  if { $port_net eq "NULL" || [llength [$port_net getITerms]] == 0 } {
    error "scan port $name is not connected to a chain"
  }

  # An input's loads move behind the buffer, and an output moves in front of it
  set buffered_net [odb::dbNet_create $block "${bus}_buffered_$bit"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "${bus}_buffer_$bit"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered_net

  # Inside the core, next to the pin
  set pin_box [$bterm getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Scan: $port_buffers scan ports buffered"
