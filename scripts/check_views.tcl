# Worst port-group slack of each Liberty view against the flat block's (openroad -exit scripts/check_views.tcl)

source [file join [file dirname [info script]] .. flow lib views_corners.tcl]

set folder $::env(VIEWS)
set design $::env(DESIGN_NAME)
set constraints $::env(VIEWS_SDC)
set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typ fast" }]
set threads [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 1 }]
set work $folder/check
file mkdir $work

# core_rst_n and fab_rst_n stay out. Their bounds into the core's synchronizers count from the pin without
# clock latency, while the view folds the latency into the pin's setup arc, so the two differ by about the
# insertion delay (on base-r6, 3.415 ns flat against 5.632 ns in the slow view for fab_rst_n).
set groups {
  vec_in { vec_in_* }
  map_in { map_in_* }
  map_out { map_out_* }
  ahb { ahb_* }
  frame { frame_start frame_done irq }
  scan { scan_in* scan_out* }
}

# Limits
# With the derates at 1 the view must give the flat figure within 50 ps. write_timing_model sets the SDC's
# derates aside, so the view's setup and hold arcs carry no on-chip variation, and with the 5% derates the
# view may read up to 0.25 ns better than the flat block at an input: 5% of the longest clock insertion
# delay and input path at the slow corner (about 2.9 and 2 ns). It must never read more than 50 ps worse.
set tolerance 0.050
set variation_allowance 0.250

# Worst setup (max) or hold (min) slack over paths starting at the ports, or ending there, empty with none
proc worst_slack { ports option side } {
  set worst ""
  if { [llength $ports] } {
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# One line for each derate setting, group and direction: the worst setup and hold slack
proc write_slacks { output derates } {
  dict for { group patterns } $::groups {
    set inputs {}
    set outputs {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        switch [sta::port_direction $port] {
          input { lappend inputs $port }
          output { lappend outputs $port }
        }
      }
    }
    foreach direction { input output } ports [list $inputs $outputs] option { -from -to } {
      puts $output [list $derates $group $direction [worst_slack $ports $option max] [worst_slack $ports $option min]]
    }
  }
}

# Both settings: the SDC's derates, then none
proc write_results { path {arrivals {}} } {
  set output [open $path w]
  dict for { clock arrival } $arrivals {
    puts $output [list arrival $clock $arrival]
  }
  write_slacks $output variation
  unset_timing_derate
  write_slacks $output nominal
  close $output
}

# Flat block: the hand-off netlist and the corner's SPEF
proc flat_side { corner path } {
  global folder design constraints
  set netlist $folder/$design.v
  set input [open $netlist r]
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $input]]]
  close $input

  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $netlist
  link_design $design
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_spef $folder/${design}_$corner.spef
  source $constraints
  set_propagated_clock [all_clocks]
  analysis_settings
  set arrivals {}
  foreach clock [all_clocks] {
    dict set arrivals [get_name $clock] [mean_clock_arrival $clock]
  }
  write_results $path $arrivals
}

# View: the abstract LEF and the corner's Liberty model under a top that only instantiates it
proc model_side { corner path } {
  global folder design constraints work
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $folder/$design.lef
  # The model's clock-to-output tables hold the longest path, so hold is read from the minimum view
  read_liberty -max $folder/${design}_$corner.lib
  read_liberty -min $folder/${design}_${corner}_min.lib

  set names {}
  set declarations {}
  set connections {}
  set ports [[sta::find_liberty_cell $design] liberty_port_iterator]
  while { [$ports has_next] } {
    set port [$ports next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    regexp {^([^\[]+)(\[\d+:\d+\])?$} [$port bus_name] -> name range
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set top ${design}_view_top
  set wrapper $work/${top}_$corner.v
  set output [open $wrapper w]
  puts $output "module $top ([join $names {, }]);"
  puts $output [join $declarations \n]
  puts $output "  $design u_block (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design $top

  source $constraints
  set_propagated_clock [all_clocks]
  analysis_settings
  write_results $path
}

# Each side runs in a session of its own, with one corner loaded.
if { [info exists ::env(CHECK_SIDE)] } {
  ${::env(CHECK_SIDE)}_side $::env(CHECK_CORNER) $::env(CHECK_RESULT)
  exit 0
}

# {derates group direction check} -> worst slack, empty with no path; {arrival clock} -> mean clock arrival
proc read_results { path } {
  set input [open $path r]
  set found {}
  foreach line [split [string trim [read $input]] \n] {
    if { [lindex $line 0] eq "arrival" } {
      dict set found arrival [lindex $line 1] [lindex $line 2]
      continue
    }
    lassign $line derates group direction setup hold
    dict set found [list $derates $group $direction setup] $setup
    dict set found [list $derates $group $direction hold] $hold
  }
  close $input
  return $found
}

proc shown { slack } {
  if { $slack eq "" } {
    return none
  }
  return [format %.3f $slack]
}

puts "Port delays count from the clock edge at the block's clock pin in both sessions."
set failures 0
set row "%-6s %-8s %-6s %-6s  %8s %8s %8s  %8s %8s %8s  %s"
puts [format $row "" "" "" "" "" "no derate" "" "" "5% derate" "" ""]
puts [format $row corner group ports check flat view gap flat view gap verdict]
foreach corner $corners {
  foreach side { flat model } {
    set result $work/${corner}_$side.txt
    set log $work/${corner}_$side.log
    file delete $result
    if { [catch { exec env CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_RESULT=$result [info nameofexecutable] \
                    -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1 } message]
         || ![file exists $result] } {
      puts "The $side session at the $corner corner failed, see $log"
      exit 1
    }
    set results($side) [read_results $result]
  }

  dict for { group _ } $groups {
    foreach direction { input output } {
      foreach check { setup hold } {
        set figures {}
        set passed 1
        foreach derates { nominal variation } most [list $tolerance $variation_allowance] {
          set key [list $derates $group $direction $check]
          set flat [dict get $results(flat) $key]
          set view [dict get $results(model) $key]
          if { $flat eq "" && $view eq "" } {
            lappend figures none none ""
          } elseif { $flat eq "" || $view eq "" } {
            lappend figures [shown $flat] [shown $view] ""
            set passed 0
          } else {
            set gap [expr { $view - $flat }]
            lappend figures [shown $flat] [shown $view] [shown $gap]
            if { $gap < -$tolerance || $gap > $most } {
              set passed 0
            }
          }
        }
        if { !$passed } {
          incr failures
        }
        puts [format $row $corner $group $direction $check {*}$figures [expr { $passed ? "PASS" : "FAIL" }]]
      }
    }

    # A group with no timed path at all has nothing to compare.
    set timed 0
    foreach key [dict keys $results(flat) [list nominal $group *]] {
      if { [dict get $results(flat) $key] ne "" } {
        set timed 1
      }
    }
    if { !$timed } {
      puts "$corner: no timed path at the $group ports"
      incr failures
    }
  }
  dict for { clock arrival } [dict get $results(flat) arrival] {
    puts "$corner: mean $clock arrival at the registers [format %.3f $arrival] ns after the clock pin"
  }
}

if { $failures } {
  puts "VIEWS CHECK FAIL: $failures figures missing or outside the limits"
  exit 1
}
puts "VIEWS CHECK PASS: every port group at [join $corners {, }] within [format %.3f $tolerance] ns without derates,\
  and within [format %.3f $tolerance] ns worse or [format %.3f $variation_allowance] ns better with them"
