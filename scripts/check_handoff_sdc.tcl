# Hand-off SDCs against the sign-off SDCs on the flat block (openroad -exit scripts/check_handoff_sdc.tcl)

source [file join [file dirname [info script]] .. flow lib views_corners.tcl]

set folder $::env(VIEWS)
set design $::env(DESIGN_NAME)
set modes $::env(MODE_SDCS)
set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow typ fast" }]
set threads [expr { [info exists ::env(THREADS)] ? $::env(THREADS) : 1 }]
set work $folder/check_sdc
file mkdir $work

set groups {
  vec_in { vec_in_* }
  map_in { map_in_* }
  map_out { map_out_* }
  ahb { ahb_* }
  frame { frame_start frame_done irq }
  scan { scan_in* scan_out* }
  reset { core_rst_n fab_rst_n }
}
set tolerance 0.005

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

proc write_results { path } {
  set output [open $path w]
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
      puts $output [list $group $direction [worst_slack $ports $option max] [worst_slack $ports $option min]]
    }
  }
  close $output
}

# Liberty of one corner for the macros that the netlist instantiates
proc netlist_libraries { corner netlist } {
  set input [open $netlist r]
  set macros [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} [read $input]]]
  close $input
  set names [dict get $::view_corners $corner]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $names cells].lib]
  foreach macro $macros {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $names macros].lib
  }
  return [list $macros $libraries]
}

# Sign-off SDC in openroad, read as sign-off reads it: the tree built and the macros known from their LEF
proc signoff_side { corner sdc path } {
  global folder design
  set netlist $folder/$design.v
  lassign [netlist_libraries $corner $netlist] macros libraries
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $netlist
  link_design $design
  foreach library $libraries {
    read_liberty $library
  }
  read_spef $folder/${design}_$corner.spef
  require_full_annotation $folder/${design}_$corner.spef
  analysis_settings
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  write_results $path
}

# Hand-off SDC in plain sta, with every other file refused
proc handoff_side { corner sdc path } {
  global folder design
  set netlist $folder/$design.v
  lassign [netlist_libraries $corner $netlist] macros libraries
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $netlist
  link_design $design
  read_spef $folder/${design}_$corner.spef
  require_full_annotation $folder/${design}_$corner.spef
  analysis_settings
  rename source hidden_source
  proc source { args } {
    error "the hand-off SDC reads another file: $args"
  }
  read_sdc $sdc
  write_results $path
}

if { [info exists ::env(CHECK_SIDE)] } {
  ${::env(CHECK_SIDE)}_side $::env(CHECK_CORNER) $::env(CHECK_SDC) $::env(CHECK_RESULT)
  exit 0
}

# {group direction check} -> worst slack, empty with no path
proc read_results { path } {
  set input [open $path r]
  set found {}
  foreach line [split [string trim [read $input]] \n] {
    lassign $line group direction setup hold
    dict set found [list $group $direction setup] $setup
    dict set found [list $group $direction hold] $hold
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

set sta_program [auto_execok sta]
if { $sta_program eq "" } {
  puts "HANDOFF SDC FAIL: no sta program on the path"
  exit 1
}

set failures 0
set row "%-5s %-6s %-8s %-6s  %8s %8s %7s  %8s %8s %7s  %s"
puts [format $row "" "" "" "" "setup" "" "" "hold" "" "" ""]
puts [format $row corner mode group ports signoff handoff gap signoff handoff gap verdict]
foreach sdc $modes {
  set mode [regsub {^[^_]+_} [file rootname [file tail $sdc]] ""]
  foreach corner $corners {
    set handoff $folder/[file rootname [file tail $sdc]]_$corner.sdc
    set failed 0
    foreach side { signoff handoff } program [list [info nameofexecutable] $sta_program] \
        constraints [list $sdc $handoff] {
      set result $work/${mode}_${corner}_$side.txt
      set log $work/${mode}_${corner}_$side.log
      file delete $result
      if { [catch { exec env CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_SDC=$constraints CHECK_RESULT=$result \
                      {*}$program -no_init -no_splash -threads $threads -exit [info script] > $log 2>@1 }]
           || ![file exists $result] } {
        puts "$corner $mode: the $side session failed, see $log"
        foreach line [split [string trim [exec tail -n 3 $log]] \n] {
          puts "  $line"
        }
        set failed 1
        continue
      }
      set results($side) [read_results $result]
    }
    if { $failed } {
      incr failures
      continue
    }

    set timed 0
    dict for { group _ } $groups {
      foreach direction { input output } {
        set figures {}
        set passed 1
        foreach check { setup hold } {
          set key [list $group $direction $check]
          set signoff [dict get $results(signoff) $key]
          set handed [dict get $results(handoff) $key]
          if { $signoff eq "" && $handed eq "" } {
            lappend figures none none ""
          } elseif { $signoff eq "" || $handed eq "" } {
            lappend figures [shown $signoff] [shown $handed] ""
            set passed 0
          } else {
            set timed 1
            set gap [expr { $handed - $signoff }]
            lappend figures [shown $signoff] [shown $handed] [shown $gap]
            if { abs($gap) > $tolerance } {
              set passed 0
            }
          }
        }
        if { !$passed } {
          incr failures
        }
        puts [format $row $corner $mode $group $direction {*}$figures [expr { $passed ? "PASS" : "FAIL" }]]
      }
    }
    if { !$timed } {
      puts "$corner $mode: no port group has a timed path"
      incr failures
    }
  }
}

if { $failures } {
  puts "HANDOFF SDC FAIL: $failures port groups or sessions missing or more than [format %.3f $tolerance] ns apart"
  exit 1
}
puts "HANDOFF SDC PASS: every port group's worst setup and hold slack under the hand-off SDCs within\
  [format %.3f $tolerance] ns of the sign-off SDCs', in [llength $modes] modes at [join $corners {, }]"
