# Cells, utilization and setup slack of one stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]] } {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match sg13g2_buf_* [$master getName]] } {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / $dbu / $dbu }]

# Setup slack at each corner
set slacks {}
foreach corner $::env(CORNERS) {
  with_output_to_variable paths "report_checks -path_delay max -corner $corner -group_path_count 100000 -format end"
  set wns 0.0
  set tns 0.0
  foreach line [split $paths "\n"] {
    if { [regexp {(-?[0-9.]+) \(VIOLATED\)$} $line -> slack] } {
      set tns [expr { $tns + $slack }]
      set wns [expr { min($wns, $slack) }]
    }
  }
  lappend slacks [format "setup_wns_%s_ns %.3f" $corner $wns] [format "setup_tns_%s_ns %.2f" $corner $tns]
}

set report [open $::env(REPORT) w]
puts $report [format "cells %d" $cells]
puts $report [format "buffers %d" $buffers]
puts $report [format "cells_without_buffers %d" [expr { $cells - $buffers }]]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
foreach line $slacks {
  puts $report $line
}
close $report
puts [exec cat $::env(REPORT)]

with_output_to_variable worst { report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 }
set detail [open [file rootname $::env(REPORT)]_worst.txt w]
puts $detail $worst
close $detail
