# Each port's slack from the Liberty views against the flat block's (openroad -exit scripts/check_views.tcl)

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
set left_out { core_rst_n fab_rst_n }

# Limits
# The views carry the on-chip variation of the SDC's 5% derates in their arcs, so with those derates each port's
# slack from the view must lie between 50 ps worse and 10 ps better than the flat block's.
set worse_limit 0.050
set better_limit 0.010

# Worst setup (max) or hold (min) slack over paths starting at the port, or ending there, empty with none
proc worst_slack { port option side } {
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# One line a port: direction, worst setup and hold slack under the SDC's derates
proc write_results { path {arrivals {}} } {
  set output [open $path w]
  dict for { clock arrival } $arrivals {
    puts $output [list arrival $clock $arrival]
  }
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name object
    set direction [sta::port_direction $object]
    if { $name in $::left_out || $direction ni { input output } } {
      continue
    }
    set option [expr { $direction eq "input" ? "-from" : "-to" }]
    puts $output [list port $name $direction [worst_slack $object $option max] [worst_slack $object $option min]]
  }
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
  require_full_annotation $folder/${design}_$corner.spef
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

# {port name} -> {direction setup hold}, empty slack with no path; {arrival clock} -> mean clock arrival
proc read_results { path } {
  set input [open $path r]
  set found {}
  foreach line [split [string trim [read $input]] \n] {
    switch [lindex $line 0] {
      arrival { dict set found arrival [lindex $line 1] [lindex $line 2] }
      port { dict set found port [lindex $line 1] [lrange $line 2 end] }
      default { error "$path: unread line '$line'" }
    }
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

puts "Port delays count from the clock edge at the block's clock pin in both sessions, under the SDC's derates."
set failures 0
set row "%-6s %-20s %-6s  %8s %8s %7s  %8s %8s %7s  %s"
puts [format $row "" "" "" "setup" "" "" "hold" "" "" ""]
puts [format $row corner port dir flat view gap flat view gap verdict]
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

  set flat_ports [dict get $results(flat) port]
  set view_ports [dict get $results(model) port]
  set untimed {}
  set compared 0
  set largest_better ""
  set largest_worse ""
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat_ports] [dict keys $view_ports]]]] {
    if { ![dict exists $flat_ports $name] || ![dict exists $view_ports $name] } {
      puts "$corner: port $name is in only one session"
      incr failures
      continue
    }
    lassign [dict get $flat_ports $name] direction flat_setup flat_hold
    lassign [dict get $view_ports $name] _ view_setup view_hold
    if { "$flat_setup$flat_hold$view_setup$view_hold" eq "" } {
      lappend untimed $name
      continue
    }
    set figures {}
    set passed 1
    foreach flat [list $flat_setup $flat_hold] view [list $view_setup $view_hold] {
      if { $flat eq "" && $view eq "" } {
        lappend figures none none ""
      } elseif { $flat eq "" || $view eq "" } {
        lappend figures [shown $flat] [shown $view] ""
        set passed 0
      } else {
        set gap [expr { $view - $flat }]
        lappend figures [shown $flat] [shown $view] [format %+.3f $gap]
        if { $gap < -$worse_limit || $gap > $better_limit } {
          set passed 0
        }
        if { $largest_better eq "" || $gap > $largest_better } {
          set largest_better $gap
        }
        if { $largest_worse eq "" || $gap < $largest_worse } {
          set largest_worse $gap
        }
      }
    }
    incr compared
    if { !$passed } {
      incr failures
    }
    puts [format $row $corner $name $direction {*}$figures [expr { $passed ? "PASS" : "FAIL" }]]
  }
  if { !$compared } {
    puts "$corner: no port has a timed path"
    incr failures
  } else {
    puts [format "%s: %d ports compared, view minus flat from %+.3f to %+.3f ns" $corner $compared \
      $largest_worse $largest_better]
  }
  puts "$corner: no timed path in either session at [llength $untimed] ports: [join $untimed {, }]"
  puts "$corner: left out [join $left_out {, }]"
  dict for { clock arrival } [dict get $results(flat) arrival] {
    puts "$corner: mean $clock arrival at the registers [format %.3f $arrival] ns after the clock pin"
  }
}

if { $failures } {
  puts "VIEWS CHECK FAIL: $failures ports missing or outside the limits"
  exit 1
}
puts "VIEWS CHECK PASS: every port at [join $corners {, }] between [format %.3f $worse_limit] ns worse and\
  [format %.3f $better_limit] ns better in the view than flat, with the SDC's derates"
