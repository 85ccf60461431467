# Clock tree corrections after the tree builder

proc instance_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc manhattan { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc is_clock_buffer { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst findITerm GCLK] ne "NULL" } {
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

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register and macro clock pins of a net, without buffers and clock gates
proc register_sinks { net } {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if { ![is_clock_buffer $inst] && [$inst findITerm GCLK] eq "NULL" } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc pin_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  get_property $pin arrival_max_rise
}

proc iterm_location { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# The net at the top of a branch: a clock gate's output or the clock port's net
proc clock_domain { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      return [$net getName]
    }
    set net [[input_of [$driver getInst]] getNet]
  }
}

# Clock nets driven by a buffer, with their domain, the arrival at the buffer and its location. A clock gate's
# own output is left out, because its cell is too weak for more than the tree's first buffer.
proc clock_net_table { } {
  set table {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    dict set table [$net getName] [dict create net $net domain [clock_domain $net] \
      arrival [pin_arrival $driver] location [instance_center [$driver getInst]]]
  }
  return $table
}

# The nearest net of a domain with room for one more load whose arrival is within a tolerance of the one wanted
proc nearest_source { table domain wanted location max_fanout tolerance } {
  set best ""
  dict for {name entry} $table {
    if { [dict get $entry domain] ne $domain
         || abs([dict get $entry arrival] - $wanted) > $tolerance
         || [llength [net_loads [dict get $entry net]]] >= $max_fanout } {
      continue
    }
    set distance [manhattan [dict get $entry location] $location]
    if { $best eq "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc add_leaf_buffer { master parent location sinks } {
  set block [ord::get_db_block]
  set index [incr ::leaf_buffer_count]
  set inst [odb::dbInst_create $block $master clock_leaf_buffer_$index]
  set net [odb::dbNet_create $block clock_leaf_$index]
  $net setSigType CLOCK
  lassign $location x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach iterm $sinks {
    if { [$iterm getNet] ne "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $inst
}

# Emptied clock buffers
# A clock buffer whose net has lost its last load is taken out with that net, and so is every buffer above it
# that is then left without a load. Nets are passed by name, since a net destroyed here may be named twice.
proc remove_unloaded_buffers { names } {
  set block [ord::get_db_block]
  set removed 0
  while { [llength $names] } {
    set names [lassign $names name]
    set net [$block findNet $name]
    if { $net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    set buffer [$driver getInst]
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

# Far sinks of long leaves
# The tree builder clusters no net of 200 sinks or fewer, and there a leaf buffer can drive registers several
# hundred microns away, far beyond the clock slew limit at typical. Such sinks are grouped by location under a
# buffer of their own, which hangs from a net of the same domain whose arrival matches the leaf buffer's input,
# so that they keep the latency of the leaf they left.
proc split_far_sinks { reach_um max_fanout tolerance } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set table [clock_net_table]
  set moved 0
  set added 0
  set raised 0
  set stacked 0
  set emptied {}

  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [string match clock_leaf_* [$net getName]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    set origin [instance_center [$driver getInst]]
    set far {}
    foreach iterm [register_sinks $net] {
      set distance [manhattan $origin [iterm_location $iterm]]
      if { $distance > $reach } {
        lappend far [list $distance $iterm]
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set far [lmap entry [lsort -real -decreasing -index 0 $far] { lindex $entry 1 }]
    set parent_net [[input_of [$driver getInst]] getNet]
    lappend emptied [$net getName]

    while { [llength $far] } {
      set seed [iterm_location [lindex $far 0]]
      set group {}
      set rest {}
      foreach iterm $far {
        if { [llength $group] < $max_fanout && [manhattan $seed [iterm_location $iterm]] <= $reach } {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set x 0
      set y 0
      foreach iterm $group {
        lassign [iterm_location $iterm] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set center [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]]

      # With no room at the leaf's level, the group hangs from a net one level up through two buffers, and
      # failing that from its old leaf, one buffer later
      set source ""
      set above ""
      if { [dict exists $table [$parent_net getName]] } {
        set parent [dict get $table [$parent_net getName]]
        set domain [dict get $parent domain]
        set name [nearest_source $table $domain [dict get $parent arrival] $center $max_fanout $tolerance]
        if { $name ne "" } {
          set source [dict get $table $name net]
        } elseif { [is_clock_buffer [[net_driver $parent_net] getInst]] } {
          set grandparent [[input_of [[net_driver $parent_net] getInst]] getNet]
          if { [dict exists $table [$grandparent getName]] } {
            set above [nearest_source $table $domain [dict get $table [$grandparent getName] arrival] $center \
              $max_fanout $tolerance]
          }
        }
      }
      set master [[$driver getInst] getMaster]
      if { $above ne "" } {
        set source [[output_of [add_leaf_buffer $master [dict get $table $above net] $center {}]] getNet]
        incr raised
      } elseif { $source eq "" } {
        set source $net
        incr stacked
      }
      add_leaf_buffer $master $source $center $group
      incr added
      incr moved [llength $group]
    }
  }

  # Only once every group has its source, since the table still names the nets
  set removed [remove_unloaded_buffers $emptied]
  puts "Clock tree: $moved sinks beyond $reach_um um of their leaf buffer moved to $added new leaves,\
    $raised of them from a level up through two buffers and $stacked of them one level down,\
    $removed emptied buffers taken out"
}

# Registers below a net, through buffers and clock gates
proc subtree_sinks { net } {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if { [is_clock_buffer $inst] || [$inst findITerm GCLK] ne "NULL" } {
      set output [[output_of $inst] getNet]
      if { $output ne "NULL" } {
        set sinks [concat $sinks [subtree_sinks $output]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [pin_arrival $iterm] }]
  }
  expr { $total / [llength $iterms] }
}

# Delay of one stage of the tree builder's delay chains, buffer input to buffer input
proc chain_stage_delay { } {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set loads [net_loads [[output_of $inst] getNet]]
    if { [llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]] } {
      lappend delays [expr { [pin_arrival [lindex $loads 0]] - [pin_arrival [input_of $inst]] }]
    }
  }
  if { [llength $delays] == 0 } {
    error "the tree builder laid no delay chain to measure a stage on"
  }
  lindex [lsort -real $delays] [expr { [llength $delays] / 2 }]
}

# Late branches
# The tree builder balances the branches behind clock gates and SRAM buffers against the rest only coarsely,
# and small branches came out up to 0.25 ns late. Each branch whose registers' mean latency is more than half a
# delay stage after the clock's mean has its head moved up the buffers in front of it. Early branches are left
# as they are: delay put in front of them doubled the hold buffers on the base outline.
proc advance_late_branches { clock max_fanout } {
  set block [ord::get_db_block]
  set target [mean_arrival [lmap pin [all_registers -clock_pins -clock $clock] { sta::sta_to_db_pin $pin }]]
  set stage [chain_stage_delay]
  set changes {}
  foreach head [$block getInsts] {
    if { [$head findITerm GCLK] eq "NULL" && ![string match clock_macro_buffer_* [$head getName]] } {
      continue
    }
    set sinks [subtree_sinks [[output_of $head] getNet]]
    if { [llength $sinks] } {
      lappend changes $head [expr { round(([mean_arrival $sinks] - $target) / $stage) }]
    }
  }

  set skipped 0
  set removed 0
  foreach {head change} $changes {
    set clock_pin [$head findITerm CLK]
    if { $clock_pin eq "NULL" } {
      set clock_pin [input_of $head]
    }

    while { $change > 0 } {
      set net [$clock_pin getNet]
      set driver [net_driver $net]
      if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
        break
      }
      set buffer [$driver getInst]
      set upstream [[input_of $buffer] getNet]
      if { [llength [net_loads $upstream]] >= $max_fanout } {
        break
      }
      $clock_pin disconnect
      $clock_pin connect $upstream
      incr removed [remove_unloaded_buffers [list [$net getName]]]
      incr change -1
      incr skipped
    }
  }
  puts [format "Clock tree: late branches moved up %d stages of %.3f ns towards the mean of %.3f ns,\
    %d buffers taken out" $skipped $stage $target $removed]
}

# Clock arrival of a pin at each corner, midway between early and late, as sign-off takes it
proc corner_arrivals { iterm clock } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  expr { [dict exists $times $clock] ? [dict get $times $clock] : {} }
}

# Worst offset of a group of pins from the register mean over both corners, in seconds
proc worst_offset { iterms clock means } {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach iterm $iterms {
    set times [corner_arrivals $iterm $clock]
    dict for { corner mean } $means {
      if { ![dict exists $times $corner] } {
        return 1.0
      }
      set worst [expr { max($worst, abs([dict get $times $corner] - $mean)) }]
    }
  }
  return $worst
}

# Nets of the tree below an instance's output
proc nets_below { inst } {
  set found {}
  set queue [list [[output_of $inst] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $found [$net getName]] } {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [net_loads $net] {
      set output [output_of [$iterm getInst]]
      if { $output ne "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# SRAM clock pins
# The tree builder balances each SRAM clock buffer like a clock gate, coarsely, and the late-branch pass moves
# only whole delay stages of about 0.1 ns, so the SRAM clock pins came out 0.13 ns early to 0.13 ns late of the
# register mean (run f16c470, on placement estimates). Each SRAM buffer is first hung from the net of its own domain, within reach, whose arrival
# brings its pins nearest the mean at both corners without making them late, and then takes the buffer size
# that times nearest. A smaller buffer only adds delay. The buffers that then feed nothing go.
proc balance_macro_clocks { clock max_fanout reach_um masters tolerance } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    error "$clock has no register arrivals to balance the SRAMs against"
  }

  # Candidate nets: driven by a clock buffer and outside every SRAM branch, with their arrival at each corner
  set heads [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] clock_macro_buffer_*]
  set branches {}
  foreach head $heads {
    set branches [dict merge $branches [nets_below [$block findInst $head]]]
  }
  set sources {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [dict exists $branches [$net getName]] } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_clock_buffer [$driver getInst]] } {
      continue
    }
    set times [corner_arrivals $driver $clock]
    if { [dict size $times] != [dict size $means] } {
      continue
    }
    dict set sources [$net getName] [list [clock_domain $net] $times [instance_center [$driver getInst]]]
  }

  set moved 0
  set resized 0
  set emptied {}
  set before {}
  set after {}
  foreach head [lmap name $heads { $block findInst $name }] {
    set sinks [subtree_sinks [[output_of $head] getNet]]
    set input [input_of $head]
    set old_net [$input getNet]
    lappend before [worst_offset $sinks $clock $means]

    # Source net by predicted offsets: the head keeps its own delay and that of the tree below it
    set own [corner_arrivals $input $clock]
    set sink_times [lmap iterm $sinks { corner_arrivals $iterm $clock }]
    set domain [clock_domain $old_net]
    set location [instance_center $head]
    set best_net [$old_net getName]
    set best ""
    dict for { net_name entry } $sources {
      lassign $entry net_domain times place
      if { $net_domain ne $domain || [manhattan $place $location] > $reach } {
        continue
      }
      if { $net_name ne [$old_net getName] && [llength [net_loads [$block findNet $net_name]]] >= $max_fanout } {
        continue
      }
      set late -1.0
      set worst 0.0
      foreach sink $sink_times {
        dict for { corner mean } $means {
          set offset [expr { [dict get $sink $corner] - [dict get $own $corner] + [dict get $times $corner] - $mean }]
          set late [expr { max($late, $offset) }]
          set worst [expr { max($worst, abs($offset)) }]
        }
      }
      if { $late <= $tolerance && ($best eq "" || $worst < $best) } {
        set best $worst
        set best_net $net_name
      }
    }

    # Size, timed on the old net and on the new one; the new net stands only if it times better
    set original [[$head getMaster] getName]
    set choices {}
    foreach net_name [lsort -unique [list [$old_net getName] $best_net]] {
      if { [$input getNet] ne [$block findNet $net_name] } {
        $input disconnect
        $input connect [$block findNet $net_name]
        estimate_parasitics -placement
      }
      foreach master_name $masters {
        $head swapMaster [$db findMaster $master_name]
        lappend choices [list [worst_offset $sinks $clock $means] $net_name $master_name]
      }
      $head swapMaster [$db findMaster $original]
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] best best_net best_master
    if { [$input getNet] ne [$block findNet $best_net] } {
      $input disconnect
      $input connect [$block findNet $best_net]
      estimate_parasitics -placement
    }
    if { $best_net ne [$old_net getName] } {
      lappend emptied [$old_net getName]
      incr moved
    }
    $head swapMaster [$db findMaster $best_master]
    if { $best_master ne $original } {
      incr resized
    }
    lappend after [worst_offset $sinks $clock $means]
    puts [format "Clock tree: %s on %s as %s, SRAM pins at most %.3f ns from the mean, %.3f ns before" \
      [$head getName] $best_net $best_master [expr { [lindex $after end] * 1e9 }] [expr { [lindex $before end] * 1e9 }]]
  }
  set removed [remove_unloaded_buffers $emptied]
  estimate_parasitics -placement
  puts [format "Clock tree: %d SRAM clock buffers moved and %d resized, SRAM pins at most %.3f ns from the register\
    mean, %.3f ns before, %d emptied buffers taken out" $moved $resized [expr { [tcl::mathfunc::max {*}$after] * 1e9 }] \
    [expr { [tcl::mathfunc::max {*}$before] * 1e9 }] $removed]
}
