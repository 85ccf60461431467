# Utilization, placed cells by class and clock arrivals of a placed or routed database

set report_path [expr { [info exists ::env(REPORT)] ? $::env(REPORT) : "" }]
if { $report_path ne "" } {
  file delete -force $report_path
}
set lines {}
set failed {}

proc line { text } {
  global lines
  puts $text
  lappend lines $text
}

proc write_report { } {
  global report_path lines
  set file [open $report_path w]
  puts $file [join $lines "\n"]
  close $file
}

proc stop { reason } {
  global report_path
  line "MEASURE FAIL ($reason)"
  if { $report_path ne "" } {
    write_report
  }
  exit 1
}

proc figure { name value limit verdict { detail "" } } {
  global failed
  if { $verdict eq "FAIL" } {
    lappend failed $name
  }
  line [format "%-36s %-22s %-8s %-4s %s" $name $value $limit $verdict $detail]
}

proc ns { seconds } {
  return [expr { $seconds * 1e9 }]
}

# Inputs
if { $report_path eq "" } {
  stop "REPORT names no output file"
}
foreach name {ODB SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name names no readable file"
  }
}

# Under the flow's make, OUTLINE is the outline's settings file, which is named after the outline.
if { ![info exists ::env(OUTLINE)] || ![regexp {(?:^|_)(base|narrow)(?:\.mk)?$} [file tail $::env(OUTLINE)] -> outline] } {
  stop "OUTLINE is base or narrow"
}

set spefs {}
foreach corner {slow fast} {
  set name SPEF_[string toupper $corner]
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    if { ![file readable $::env($name)] } {
      stop "$name names no readable file: $::env($name)"
    }
    dict set spefs $corner $::env($name)
  }
}
if { [dict size $spefs] == 1 } {
  stop "SPEF_SLOW and SPEF_FAST are given together or not at all"
}

foreach name {SCRIPTS_DIR PLATFORM_DIR REPORTS_DIR CORNERS SLOW_LIB_FILES FAST_LIB_FILES} {
  if { ![info exists ::env($name)] } {
    stop "the flow's environment gives no $name, so run this through the flow's run target"
  }
}
if { "slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS) } {
  stop "CORNERS is '$::env(CORNERS)', without slow and fast"
}

# Design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
# The flow's fitted layer values, so that an estimate here is the flow's own
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
line "database $::env(ODB), $outline outline, constraints $::env(SDC)"

# Cell classes
# Buffers and inverters are told apart by the instance names that the flow's tools give them. Synthesis names
# its cells _N_ or NET\MASTER, and the flow removes its buffers before placement, so that class is normally
# empty. A cell that fits no class fails the count, so a new tool or master can't hide in the logic.
proc cell_class { master name } {
  # By master
  if { $master eq "sg13g2_antennanp" } {
    return [list antenna_diodes $master]
  }
  if { [regexp {^sg13g2_tie(hi|lo)$} $master] } {
    return [list ties $master]
  }
  if { [regexp {^sg13g2_s?df} $master] } {
    return [list flip_flops [regsub {_[0-9]+$} $master ""]]
  }
  if { [regexp {^sg13g2_s?lgcp_} $master] } {
    return [list clock_gates $master]
  }
  if { [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master -> kind] } {
    # Hold repair
    if { [regexp {^hold[0-9]+$} $name] } {
      return [list hold_cells "hold* $kind"]
    }
    # The ECO's delay cells before scan-data pins
    if { $kind eq "dlygate4sd1" && [regexp {^eco_scan_hold_[0-9]+$} $name] } {
      return [list hold_cells "eco_scan_hold_* $kind"]
    }
    # Clock tree synthesis, and our reset and scan-enable trees
    if { [regexp {^(clkbuf_|clkload|delaybuf_|clock_leaf_buffer_|clock_macro_buffer_)} $name -> prefix] } {
      return [list tree_buffers "$prefix*"]
    }
    if { [regexp {_tree_[0-9]+_[0-9]+$} $name] } {
      return [list tree_buffers "NET_tree_*"]
    }
    # Resizer: ports, timing-driven placement, design and setup repair
    if { $kind eq "buf" && [regexp {^(input|output|place|wire|fanout|load_slew|max_cap|max_length|rebuffer|split)[0-9]+$} $name -> prefix] } {
      return [list repair_buffers "$prefix*"]
    }
    # Our drivers at the row-buffer inputs, the scan ports' buffers and the ECO's drivers at macro pins
    if { $kind eq "buf" && [regexp {^(sram_input_driver_|scan_in_buffer_|scan_out_buffer_|eco_macro_pin_)[0-9]+$} $name -> prefix] } {
      return [list repair_buffers "$prefix*"]
    }
    # Yosys
    if { $kind eq "buf" && [regexp {^_[0-9]+_$|\\sg13g2_buf_[0-9]+$} $name] } {
      return [list synthesis_buffers $master]
    }
  }
  # Logic by master
  if { [regexp {^sg13g2_(inv|and[234]|nand[234]b?|or[234]|nor[234]b?|xor2|xnor2|a21oi?|a221oi|a22oi|o21ai|mux[24])_[0-9]+$} $master -> kind] } {
    return [list logic [expr { $kind eq "inv" ? "inverters" : "gates" }]]
  }
  return {}
}

set classes {logic flip_flops clock_gates synthesis_buffers repair_buffers tree_buffers hold_cells ties antenna_diodes}

# Areas and cell count
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set unplaced 0
set cell_area 0.0
set sram_area 0.0
set srams 0
set class_counts {}
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    incr srams
    set sram_area [expr { $sram_area + $area }]
    continue
  } elseif { [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
    continue
  } elseif { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  set class [cell_class [$master getName] [$inst getName]]
  if { ![llength $class] } {
    lappend unclassified "[$inst getName] ([$master getName])"
    continue
  }
  set count [expr { [dict exists $class_counts {*}$class] ? [dict get $class_counts {*}$class] : 0 }]
  dict set class_counts {*}$class [incr count]
}
if { $unplaced > 0 } {
  stop "$unplaced standard cells are not placed"
}
if { $srams == 0 } {
  stop "the database holds no SRAM"
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# Utilization
# The specification's figures hold on the routed database of each outline: at most 43% on the base outline and
# at most 48% on the narrow one.
set utilization [expr { 100.0 * ($cell_area + $sram_area) / $core_area }]
lassign [dict get {base {0.0 43.0 43.0} narrow {0.0 48.0 48.0}} $outline] utilization_low utilization_high \
  utilization_limit
figure utilization_pct [format %.2f $utilization] $utilization_limit \
  [expr { $utilization >= $utilization_low && $utilization <= $utilization_high ? "PASS" : "FAIL" }] \
  "standard cells without fill and decap, and SRAMs, over the core"
figure cell_area_mm2 [format %.4f [expr { $cell_area / 1e6 }]] - INFO "$cells standard cells"
figure sram_area_mm2 [format %.4f [expr { $sram_area / 1e6 }]] - INFO "$srams SRAMs"
figure core_area_mm2 [format %.4f [expr { $core_area / 1e6 }]] - INFO \
  [format "%.1f by %.1f um" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]

# Placed cells by class
# The planned size is the measured count itself, so the total is reported and only its classes are judged.
set class_total 0
foreach class $classes {
  set count 0
  set parts {}
  if { [dict exists $class_counts $class] } {
    foreach key [lsort [dict keys [dict get $class_counts $class]]] {
      set number [dict get $class_counts $class $key]
      incr count $number
      lappend parts "$key $number"
    }
  }
  incr class_total $count
  dict set class_figures $class [list $count [expr { [llength $parts] ? [join $parts ", "] : "none" }]]
}
if { [llength $unclassified] } {
  figure placed_cells $cells - FAIL \
    "no class for [llength $unclassified] of them, first [join [lrange $unclassified 0 4] ", "]"
} elseif { $class_total != $cells } {
  figure placed_cells $cells - FAIL "the classes add up to $class_total"
} else {
  figure placed_cells $cells - PASS "standard cells without fill and decap, each in one class below"
}
foreach class $classes {
  lassign [dict get $class_figures $class] count detail
  figure placed_$class $count - INFO $detail
}

# Parasitics
if { [dict size $spefs] } {
  dict for { corner path } $spefs {
    read_spef -corner $corner $path
  }
  figure parasitics extracted - INFO "slow [dict get $spefs slow], fast [dict get $spefs fast]"
} else {
  estimate_parasitics -placement
  figure parasitics estimated - INFO "from placement, as no SPEF was given"
}

# Constraints
# The SDC is read after the parasitics, as sign-off reads it, so that the port budgets count from the mean
# arrival on this layout. Its output loads then come after the SPEF and time the output nets wrongly, but
# no figure here depends on them. The scan controls are held as in sign-off, not left free as in the flow.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(SDC)
source /opt/signoff/sdc.tcl

# Clock nets without parasitics
# The report lists each driver with one space of indent. The tree's dummy loads drive no net and are left out.
if { [dict size $spefs] } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach text [split $annotation "\n"] {
    if { ![regexp {^ (\S+)$} $text -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      stop "the annotation report names $name, which is no pin of the design"
    }
    # A driver with no load has no wire to extract, and the unloaded buffers' figure below counts it
    set net [$pin net]
    if { [sta::is_clock $pin] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1 } {
      lappend bare $name
    }
  }
  if { [llength $bare] } {
    stop "clock nets lack parasitics in the SPEF, [llength $bare] in all, first at [lindex $bare 0]"
  }
}

# Unloaded clock buffers
# A buffer or inverter on the clock network whose output reaches no sink, either with no net, no load or only
# such buffers as loads. The tree builder's dummy loads (clkload*) drive nothing on purpose and are left out.
proc clock_buffer_input { inst } {
  if { ![regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]
       || [string match clkload* [$inst getName]] } {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "NULL" && [sta::is_clock $pin] } {
        return $iterm
      }
    }
  }
  return NULL
}

set clock_buffers {}
foreach inst [$block getInsts] {
  if { [clock_buffer_input $inst] ne "NULL" } {
    dict set clock_buffers [$inst getName] $inst
  }
}
if { ![dict size $clock_buffers] } {
  stop "no buffer on a clock network, so the tree is not built"
}
set unloaded {}
set changed 1
while { $changed } {
  set changed 0
  dict for { name inst } $clock_buffers {
    if { [dict exists $unloaded $name] } {
      continue
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    set live 0
    if { $net ne "NULL" } {
      set live [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && ![dict exists $unloaded [[$iterm getInst] getName]] } {
          set live 1
          break
        }
      }
    }
    if { !$live } {
      dict set unloaded $name 1
      set changed 1
    }
  }
}
set names [lsort -dictionary [dict keys $unloaded]]
figure clock_buffers_unloaded [llength $names] 0 [expr { [llength $names] ? "FAIL" : "PASS" }] \
  [expr { [llength $names] ? "of [dict size $clock_buffers] clock buffers, first [join [lrange $names 0 4] ", "]" \
    : "of [dict size $clock_buffers] clock buffers" }]

# Registers on port paths
# Timed paths from the data inputs end at the registers that the inputs reach through logic, and the fan-in
# of the outputs starts at the registers that reach them. Paths under set_max_delay (the core reset and the
# crossings) are timed without clock latency, so their registers are left out, as sign-off leaves them.
set port_registers {}
foreach end [sta::find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 10000000] {
  if { ![$end is_path_delay] && ([$end is_check] || [$end is_latch_check]) } {
    dict set port_registers [sta::get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  if { ![$pin is_top_level_port] } {
    dict set port_registers [sta::get_full_name $pin] 1
  }
}

# SRAM clock pins
set sram_arrivals {}
foreach pin [all_registers -clock_pins] {
  if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict size $arrivals] } {
    stop "no clock reaches [sta::get_full_name $pin]"
  }
  dict for { clock corners } $arrivals {
    dict set sram_arrivals $clock [sta::get_full_name $pin] $corners
  }
}
if { ![dict size $sram_arrivals] } {
  stop "no clock reaches an SRAM"
}

# Clock arrivals
# The layout holds SRAMs, so sign-off holds port registers within 3% of the period or 500 ps of the mean,
# whichever is larger, and not within the 2% or 300 ps of a block without macros. The specification's SRAM
# budgets (Budgets, SRAM read path) allow 0.50 ns between the clock at each SRAM clock pin and the register mean.
set clocks {}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    lappend clocks [get_name $clock]
  }
}
if { ![llength $clocks] } {
  stop "the SDC creates no clock"
}
set share 0.03
set least 0.5
set sram_offset_limit 0.50
foreach clock $clocks {
  lassign [::clock_arrival::measure $clock] clock pins means
  if { ![dict size $pins] } {
    stop "$clock reaches no register through a built tree"
  }
  set arrivals {}
  set at_ports {}
  dict for { pin corners } $pins {
    set name [sta::get_full_name $pin]
    dict set arrivals $name $corners
    if { [dict exists $port_registers $name] } {
      lappend at_ports $name
    }
  }
  set period [get_property [get_clocks $clock] period]
  set bound [expr { max($share * $period, $least) }]
  if { ![llength $at_ports] } {
    stop "no port path reaches a register of $clock"
  }

  foreach corner {slow fast} {
    if { ![dict exists $means $corner] } {
      stop "$clock has no arrival at the $corner corner"
    }
    set mean [ns [dict get $means $corner]]
    set times [lmap name [dict keys $arrivals] { ns [dict get $arrivals $name $corner] }]
    figure clock_arrival_${clock}_${corner}_ns \
      [format "%.3f/%.3f/%.3f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]] - INFO \
      "least, mean and most at [llength $times] registers; port budgets count from the mean"

    set worst 0.0
    set worst_name ""
    set outside 0
    foreach name $at_ports {
      set offset [expr { abs([ns [dict get $arrivals $name $corner]] - $mean) }]
      if { $offset > $bound } {
        incr outside
      }
      if { $offset >= $worst } {
        set worst $offset
        set worst_name $name
      }
    }
    figure port_skew_${clock}_${corner}_ns [format %.3f $worst] [format %.3f $bound] \
      [expr { $worst <= $bound ? "PASS" : "FAIL" }] \
      [format "%s; %d of %d port registers beyond %.0f%% of the period or %.0f ps" $worst_name $outside \
        [llength $at_ports] [expr { 100 * $share }] [expr { 1000 * $least }]]

    if { ![dict exists $sram_arrivals $clock] } {
      continue
    }
    set sram_pins [dict get $sram_arrivals $clock]
    set times {}
    set worst 0.0
    set worst_name ""
    dict for { name corners } $sram_pins {
      set time [ns [dict get $corners $corner]]
      lappend times $time
      if { abs($time - $mean) >= abs($worst) } {
        set worst [expr { $time - $mean }]
        set worst_name $name
      }
    }
    figure sram_clock_arrival_${clock}_${corner}_ns \
      [format "%.3f/%.3f/%.3f" [tcl::mathfunc::min {*}$times] \
        [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::max {*}$times]] - INFO \
      "least, mean and most at [llength $times] SRAM clock pins"
    figure sram_clock_offset_${clock}_${corner}_ns [format %+.3f $worst] [format %.2f $sram_offset_limit] \
      [expr { abs($worst) <= $sram_offset_limit ? "PASS" : "FAIL" }] "$worst_name against the register mean"
  }
}

# Verdict
set notes {}
if { [llength $failed] } {
  lappend notes "[join $failed ", "] failed"
}
set verdict [expr { [llength $failed] ? "MEASURE FAIL" : "MEASURE PASS" }]
line [expr { [llength $notes] ? "$verdict ([join $notes "; "])" : $verdict }]
write_report
if { [llength $failed] } {
  exit 1
}
