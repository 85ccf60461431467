# Cells, utilization and slack of one stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc

# Parasitics
# The final stage has extracted ones. Clocks are ideal until the tree is built.
set spef $::env(RESULTS_DIR)/$::env(STAGE).spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if { [string index $::env(STAGE) 0] >= 4 } {
  set_propagated_clock [all_clocks]
}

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

# Setup and hold slack at each corner
set slacks {}
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable paths "report_checks -path_delay $delay -corner $corner -group_path_count 100000 -format end"
    set wns 0.0
    set tns 0.0
    set count 0
    foreach line [split $paths "\n"] {
      if { [regexp {(-?[0-9.]+) \(VIOLATED\)$} $line -> slack] } {
        set tns [expr { $tns + $slack }]
        set wns [expr { min($wns, $slack) }]
        incr count
      }
    }
    lappend slacks [format "%s_wns_%s_ns %.3f" $check $corner $wns] [format "%s_tns_%s_ns %.2f" $check $corner $tns] \
      [format "%s_violations_%s %d" $check $corner $count]
  }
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

with_output_to_variable worst {
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
}
set detail [open [file rootname $::env(REPORT)]_worst.txt w]
puts $detail $worst
close $detail
