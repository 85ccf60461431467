# Port-register clock arrivals in the ECO
# Sign-off holds each register on a port path within max(3% of the period, 500 ps) of the mean clock arrival
# of its clock, at every corner. On base-r6 the gated branch of the vec_in capture registers arrived 0.28 to
# 0.52 ns after the mean at the slow corner: the gate's own delay (0.41 ns with its small output load) and the
# far-sink leaves below it were more than the tree builder had allowed for when it fed the gate. A gated
# branch whose port registers come within a tenth of the bound is therefore fed from an earlier net of the same
# ungated tree, chosen so that its port registers centre on the mean. The move is limited by the setup slack
# of the paths into the branch and of the gate's enable, since the branch's capture edge moves by as much.
# Sourced by the ECO after the incremental global route has started, so that the router follows the change.

namespace eval eco_clock {
  variable trigger 0.9
  variable setup_reserve 0.3
  variable max_fanout 8
  variable tolerances {0.05 0.10 0.15}
}

proc eco_clock::is_gate { inst } {
  expr { [$inst findITerm GCLK] ne "NULL" }
}

proc eco_clock::is_buffer { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_gate $inst] } {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  expr { $inputs == 1 && $outputs == 1 }
}

proc eco_clock::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock::loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend found $iterm
    }
  }
  return $found
}

proc eco_clock::input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock::output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock::center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc eco_clock::sta_pin { iterm } {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The ungated net at the top of a buffer chain: a clock gate's output or the clock port's net
proc eco_clock::domain { net } {
  while { 1 } {
    set drv [driver $net]
    if { $drv eq "NULL" || ![is_buffer [$drv getInst]] } {
      return [$net getName]
    }
    set net [[input_of [$drv getInst]] getNet]
  }
}

# Register and macro clock pins below a net, through clock buffers but not through further gates
proc eco_clock::sinks_below { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue current]
    foreach iterm [loads $current] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        set out [[output_of $inst] getNet]
        if { $out ne "NULL" } {
          lappend queue $out
        }
      } elseif { ![is_gate $inst] } {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Seconds at the slow and fast corners, midway between early and late, as sign-off measures them
proc eco_clock::arrival { pin clock } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times $clock] } {
    return {}
  }
  dict get $times $clock
}

# Registers on port paths, as sign-off finds them: paths from the data inputs and the fan-in of the outputs,
# without paths under set_max_delay
proc eco_clock::port_registers { } {
  set found {}
  foreach end [sta::find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000] {
    if { ![$end is_path_delay] && ([$end is_check] || [$end is_latch_check]) } {
      dict set found [sta::get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if { ![$pin is_top_level_port] } {
      dict set found [sta::get_full_name $pin] 1
    }
  }
  return $found
}

# Worst offset of port registers from the mean, per clock and corner
proc eco_clock::report { when } {
  set ports [port_registers]
  foreach clock [all_clocks] {
    if { [$clock is_virtual] } {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict size $pins] } {
      continue
    }
    foreach corner [dict keys $means] {
      set worst 0
      set worst_name ""
      dict for { pin corners } $pins {
        set full [sta::get_full_name $pin]
        if { ![dict exists $ports $full] || ![dict exists $corners $corner] } {
          continue
        }
        set offset [expr { abs([dict get $corners $corner] - [dict get $means $corner]) }]
        if { $offset > $worst } {
          set worst $offset
          set worst_name $full
        }
      }
      puts [format "ECO clock %s: %s at %s, port registers at most %.3f ns from the mean %.3f ns (%s)" $when $name \
        $corner [expr { $worst * 1e9 }] [expr { [dict get $means $corner] * 1e9 }] $worst_name]
    }
  }
}

# A clock buffer whose net has lost its last load is taken out with that net, and so is every buffer above it
# that is then left without a load. Nets are passed by name, since a net destroyed here may be named twice.
proc eco_clock::remove_unloaded { names } {
  set block [ord::get_db_block]
  set removed 0
  while { [llength $names] } {
    set names [lassign $names name]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]] } {
      continue
    }
    set drv [driver $net]
    if { $drv eq "NULL" || ![is_buffer [$drv getInst]] } {
      continue
    }
    set buffer [$drv getInst]
    set upstream [[input_of $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    if { $upstream ne "NULL" } {
      lappend names [$upstream getName]
    }
  }
  return $removed
}

proc eco_clock::advance { } {
  variable trigger
  variable setup_reserve
  variable max_fanout
  variable tolerances
  set block [ord::get_db_block]
  set ports [port_registers]
  set moved 0
  set emptied {}

  foreach clock [all_clocks] {
    if { [$clock is_virtual] } {
      continue
    }
    lassign [::clock_arrival::measure $clock] name pins means
    if { ![dict size $pins] || ![dict exists $means slow] } {
      continue
    }
    set bound [expr { max(0.03 * [$clock period], 0.5e-9) }]
    set arrivals {}
    dict for { pin corners } $pins {
      dict set arrivals [sta::get_full_name $pin] $corners
    }

    # Candidate sources: nets driven by a clock buffer of this clock, by domain, with their slow arrival
    set sources {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set drv [driver $net]
      if { $drv eq "NULL" || ![is_buffer [$drv getInst]] } {
        continue
      }
      set times [arrival [sta_pin $drv] $name]
      if { ![dict exists $times slow] } {
        continue
      }
      dict lappend sources [domain $net] [list $net [dict get $times slow] [center [$drv getInst]]]
    }

    foreach inst [$block getInsts] {
      if { ![is_gate $inst] } {
        continue
      }
      set gclk [[$inst findITerm GCLK] getNet]
      set clk_iterm [$inst findITerm CLK]
      if { $gclk eq "NULL" || [$clk_iterm getNet] eq "NULL" } {
        continue
      }
      set branch {}
      foreach iterm [sinks_below $gclk] {
        set full [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [sta_pin $iterm]
        if { $pin ne "NULL" && [dict exists $arrivals [sta::get_full_name $pin]] } {
          lappend branch [list [sta::get_full_name $pin] $pin]
        }
      }
      set at_ports [lmap entry $branch {
        if { ![dict exists $ports [lindex $entry 0]] } continue
        lindex $entry 0
      }]
      if { ![llength $at_ports] } {
        continue
      }

      # Offsets of the branch's port registers at each corner
      set ratio 0
      foreach corner [dict keys $means] {
        foreach full $at_ports {
          set offset [expr { [dict get $arrivals $full $corner] - [dict get $means $corner] }]
          set ratio [expr { max($ratio, abs($offset) / $bound) }]
        }
      }
      if { $ratio < $trigger } {
        continue
      }
      set slow [lmap full $at_ports { dict get $arrivals $full slow }]
      set mean [dict get $means slow]
      set shift [expr { ([tcl::mathfunc::max {*}$slow] + [tcl::mathfunc::min {*}$slow]) / 2 - $mean }]
      if { $shift <= 0 } {
        puts [format "ECO clock: %s's port registers are early (%.3f ns), which this step doesn't mend" \
          [$inst getName] [expr { $shift * 1e9 }]]
        continue
      }

      # The capture edge of every path into the branch moves with it
      set slack [get_property [sta::find_pin "[$inst getName]/GATE"] slack_max]
      foreach entry $branch {
        set d_pin [sta::find_pin "[[sta::sta_to_db_inst [[lindex $entry 1] instance]] getName]/D"]
        if { $d_pin ne "NULL" } {
          set slack [expr { min($slack, [get_property $d_pin slack_max]) }]
        }
      }
      set room [expr { $slack * 1e-9 - $setup_reserve * 1e-9 }]
      if { $room <= 0 } {
        puts [format "ECO clock: %s is %.2f of the bound off the mean, but its setup slack of %.3f ns leaves no room" \
          [$inst getName] $ratio $slack]
        continue
      }
      set shift [expr { min($shift, $room) }]

      set clk_pin [sta_pin $clk_iterm]
      set now [dict get [arrival $clk_pin $name] slow]
      set wanted [expr { $now - $shift }]
      set old_net [$clk_iterm getNet]
      set domain [domain $old_net]
      set location [center $inst]
      set best ""
      foreach tolerance $tolerances {
        foreach entry [expr { [dict exists $sources $domain] ? [dict get $sources $domain] : {} }] {
          lassign $entry net time place
          if { $net eq $old_net || abs($time - $wanted) > $tolerance * 1e-9
               || [llength [loads $net]] >= $max_fanout } {
            continue
          }
          set distance [expr { abs([lindex $place 0] - [lindex $location 0]) + abs([lindex $place 1] - [lindex $location 1]) }]
          if { $best eq "" || $distance < $best_distance } {
            set best $entry
            set best_distance $distance
          }
        }
        if { $best ne "" } {
          break
        }
      }
      if { $best eq "" } {
        puts [format "ECO clock: no net of %s within %.2f ns of %.3f ns has room for %s" $domain [lindex $tolerances end] \
          [expr { $wanted * 1e9 }] [$inst getName]]
        continue
      }
      lassign $best net time place
      $clk_iterm disconnect
      $clk_iterm connect $net
      lappend emptied [$old_net getName]
      incr moved
      puts [format "ECO clock: %s (%d port registers, %.2f of the bound) moved from %s at %.3f ns to %s at %.3f ns, %.0f um away" \
        [$inst getName] [llength $at_ports] $ratio [$old_net getName] [expr { $now * 1e9 }] [$net getName] \
        [expr { $time * 1e9 }] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
    }
  }

  # Only after every clock, since the candidate lists still name the nets
  set removed [remove_unloaded $emptied]
  puts "ECO clock: $moved clock gates fed from earlier nets, $removed emptied buffers taken out"
  return $moved
}
