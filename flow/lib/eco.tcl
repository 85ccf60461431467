# Timing ECO on the final database, in up to four rounds, each a session of its own
# Round 0 only extracts the final database as sign-off extracts it. Round 1 repairs the final database. Rounds 2
# to 4 read what the round before wrote, and repair only if it left a setup slack under the design's margin, a
# hold miss, a broken transition or capacitance limit, a macro pin over its slew limit or a detoured port net, on
# the extraction of its own routing.
# Extraction rewrites every wire and drops the router's patches, so a round extracts only once its database is
# written, and the next round starts from that database in a new session.
set round $::env(ECO_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl

# Extraction as sign-off's
# The database holds a tenth of the kit's resistance on every via layer above Cont (Via1 2 ohm where the technology
# LEF gives 20), so each cut layer gets the LEF's figure per cut before extraction, as in sign-off. The flow's own
# extraction of the final stage leaves them out, and read 0.1 to 0.2 ns better on long nets.
proc extract_as_signoff { spef } {
  foreach { name ohms } { Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2 } {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

if { $round == 0 } {
  read_db $::env(RESULTS_DIR)/6_final.odb
  extract_as_signoff $::env(OBJECTS_DIR)/eco0.spef
  exit
}
if { $round == 1 } {
  load_design 6_final.odb 6_final.sdc
} else {
  load_design 6_1_fill.odb 6_1_fill.sdc
}

# Parasitics at both corners
# The flow extracts nominal parasitics, while sign-off scales their capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one. Each corner here reads a copy whose capacitance unit carries that factor.
proc read_corner_parasitics { spef } {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  foreach { corner scale } { slow 1.12 fast 0.88 } {
    set copy $::env(OBJECTS_DIR)/eco_$corner.spef
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set channel [open $copy w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $copy
  }
}

# Slack and limits
proc report_eco_slack { when } {
  foreach corner { slow fast } {
    puts [format "ECO %s, %s corner: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "ECO %s: %d setup and %d hold endpoints violated, %d slew and %d capacitance limits broken" \
    $when [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Slack before the round
# Round 0, or the round before, extracted these parasitics after writing the database.
if { $round == 1 } {
  read_corner_parasitics $::env(OBJECTS_DIR)/eco0.spef
} else {
  read_corner_parasitics $::env(OBJECTS_DIR)/eco.spef
}

# Port budgets from the routed tree
# The final stage's SDC holds the input and output delays that the tree's estimated arrivals gave. Sign-off counts
# them from the mean arrival on the routed layout, and on base-r6 a port register behind a late leaf then missed
# hold by 0.13 ns that this session had seen as met. The constraints are read again here as sign-off reads them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco_slack before

# Cells and connections before repair
proc net_pins { net } {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_macro_pins.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]
source [file join [file dirname [info script]] eco_drivers.tcl]
source [file join [file dirname [info script]] pin_diodes.tcl]

# One round: repair, legalize, route the changed nets again and extract
# A round repairs on the extracted parasitics with estimates for the nets that it changes, so its own estimate can
# read better than its routing: on run f16c470's narrow outline round 1 repaired to a 0.2 ns margin and its
# extraction gave +0.001 ns. The next round then repairs on that extraction.
proc eco_round { round } {
  global cells pins
  set block [ord::get_db_block]
  remove_fillers
  array unset cells
  array unset pins
  foreach inst [$block getInsts] {
    set cells([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      set pins([$net getName]) [net_pins $net]
    }
  }

  # Drivers over the transition limit, on this round's extraction
  eco_drivers::upsize

  # Repair
  # Without a parasitics source the resizer times the nets it changes with no wire at all. The placement
  # source gives those nets Steiner estimates and leaves the extracted ones as they are.
  source [file join $::eco_dir fastroute.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
  est::set_parasitics_src placement
  global_route -start_incremental

  if { $round == 1 } {
    # Port-register clock arrivals
    source [file join $::eco_dir eco_clock.tcl]
    eco_clock::report before
    if { [eco_clock::advance] } {
      # The port budgets count from the mean arrival, which the moved branches change
      source $::env(FLOW_SDC)
      set_propagated_clock [all_clocks]
      eco_clock::report "after the move, on estimates for the moved nets"
    }
  }
  eco_ports::move_to_pins $::env(REPORTS_DIR)/eco_ports_round$round.rpt
  eco_macro_pins::repair $::env(REPORTS_DIR)/eco_slew_round$round.rpt
  if { $round >= 2 } {
    eco_scan_hold::repair
  }

  # The nets changed here are timed on estimates that miss the detours of routing. In the first ECO on the base
  # outline they came out 0.46 ns worse after routing than estimated, and 79 slew limits were still broken, so
  # limits and setup are repaired with a margin.
  log_cmd repair_design -slew_margin 20 -cap_margin 20

  # Removing a buffer merges the global routes of two nets, which this session doesn't hold for the routed
  # nets (GRT-0703). Setup repair therefore keeps every buffer.
  log_cmd repair_timing -setup -skip_buffer_removal -setup_margin 0.2 -max_passes 1000 -repair_tns 100
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # A macro or block input that a new buffer has moved to a net of its own gets a diode there (flow/lib/pin_diodes.tcl)
  pin_diodes::add $::env(REPORTS_DIR)/pin_diodes_eco$round.csv

  # Legalization
  # Only new, resized and moved cells move. The others are locked around the placer and placed again after it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists cells($name)] && $cells($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Wires of changed nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists cells($name)] || $cells($name) ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![info exists pins($name)] || $pins($name) ne [net_pins $net] }]
    foreach iterm [$net getITerms] {
      if { [dict exists $changed [[$iterm getInst] getName]] } {
        set touched 1
      }
    }
    if { $touched && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO round $round: [dict size $changed] new, resized or moved cells, $rerouted nets to route again"

  # Routing
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco$round.rpt
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
  log_cmd detailed_route {*}$route_arguments

  # Antennas
  set rounds 0
  while { [check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    log_cmd detailed_route {*}$route_arguments
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # Fill and supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

  # Slack after the round
  extract_as_signoff $::env(OBJECTS_DIR)/eco.spef
  read_corner_parasitics $::env(OBJECTS_DIR)/eco.spef
  report_eco_slack after
}

set ::eco_dir [file dirname [info script]]
if { $round == 1 } {
  eco_round 1
} else {
  # The design's own setup margin at the slow corner, which a metal ECO at the chip may take
  # sta::max_fanout_violation_count crashed this session (signal 11 in CheckFanouts::check), so fanout is left to
  # repair_design and sign-off.
  set margin 0.10
  set misses [expr { [sta::endpoint_violation_count min] + [sta::max_slew_violation_count]
                     + [sta::max_capacitance_violation_count]
                     + [llength [eco_macro_pins::violators $::env(REPORTS_DIR)/eco_slew_before$round.rpt]]
                     + [llength [eco_ports::detoured]] }]
  set setup [sta::worst_slack -corner slow -max]
  if { $misses > 0 || $setup < $margin } {
    puts [format "ECO round %d: setup WNS %.3f ns against a margin of %.2f ns, and %d hold endpoints, broken limits,\
      macro pins over their limits and detoured port nets after round %d" $round $setup $margin $misses \
      [expr { $round - 1 }]]
    eco_round $round
  } else {
    puts "ECO round $round: nothing left to repair, and round [expr { $round - 1 }]'s database stands"
  }
}
eco_ports::report_wires $::env(REPORTS_DIR)/port_wires_round$round.csv
