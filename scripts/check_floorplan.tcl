# Floorplan and scan targets on a placed or routed database (openroad -exit scripts/check_floorplan.tcl)

set database $::env(ODB)
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "placed" }]
# Under make, OUTLINE is the outline's settings file, which is named after the outline.
set outline [expr { [info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base" }]
regexp {^(?:.*/)?outline_(base|narrow)\.mk$} $outline -> outline
set flow_config [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/occ/config.mk" }]
if { $stage ni {placed final} || $outline ni {base narrow} } {
  error "STAGE is placed or final, and OUTLINE is base or narrow"
}

set failures 0
proc judge { passed name detail } {
  global failures
  puts [format "%-4s %-22s %s" [expr { $passed ? "PASS" : "FAIL" }] $name $detail]
  if { !$passed } {
    incr failures
  }
}

# The first few offenders, after a colon
proc some { items } {
  if { ![llength $items] } {
    return ""
  }
  set shown [lrange $items 0 4]
  if { [llength $items] > 5 } {
    lappend shown "and [expr { [llength $items] - 5 }] more"
  }
  return ": [join $shown ", "]"
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Flow settings
# First plain assignment of each name in the block's config.mk, then the platform's for what it leaves unset
proc read_settings { path settings } {
  if { ![file exists $path] } {
    error "no flow settings at $path"
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
      if { ![dict exists $settings $name] } {
        dict set settings $name $value
      }
    }
  }
  close $file
  return $settings
}
set settings [read_settings $flow_config {}]
set settings [read_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk $settings]
foreach name {MACRO_ROW_HALO MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $name] } {
    error "the flow settings give no $name"
  }
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
puts [format "database %s, %s stage, %s outline, core %.1f by %.1f um" $database $stage $outline $core_width $core_height]

# Outlines
# The narrow die is 94% of the base die's width, rounded down to the site grid, with the base's core
# margins. Its core edge is the strip line of both outlines.
proc microns { values } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $values { format %.2f [expr { $value / double($dbu) }] }]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set base_die [lmap value {0 0 2820.48 1379.70} { expr { round($value * $dbu) } }]
set base_core [lmap value {10.08 11.34 2810.40 1368.36} { expr { round($value * $dbu) } }]
set narrow_die_x1 [expr { int(floor(0.94 * [lindex $base_die 2] / $site_width)) * $site_width }]
set strip_x [expr { $narrow_die_x1 - ([lindex $base_die 2] - [lindex $base_core 2]) }]
set outlines [dict create \
  base [list $base_die $base_core] \
  narrow [list [lreplace $base_die 2 2 $narrow_die_x1] [lreplace $base_core 2 2 $strip_x]]]
lassign [dict get $outlines $outline] wanted_die wanted_core
set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_now [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
judge [expr { $die_now == $wanted_die && $core_now == $wanted_core }] outline \
  "die {[microns $die_now]}, core {[microns $core_now]}; wanted die {[microns $wanted_die]}, core {[microns $wanted_core]}"

# Instances by kind
set macros {}
set cells {}
set fill_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
    incr fill_count
  } else {
    lappend cells $inst
  }
}

# Utilization
# The specification's utilization is at most 43% on the routed base outline and at most 48% on the routed
# narrow outline. A placed design has the tree and repair still to
# come, which added 2.5 (base) and 2.7 points (narrow) in run 117f177, so a placed base design is held to
# 41% at most and a placed narrow design to 45% at most.
set bounds {placed {base {0.0 41.0} narrow {0.0 45.0}} final {base {0.0 43.0} narrow {0.0 48.0}}}
lassign [dict get $bounds $stage $outline] utilization_low utilization_high
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr { $macro_area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set square [expr { double($dbu) * $dbu * 1e6 }]
judge [expr { $utilization >= $utilization_low && $utilization <= $utilization_high }] utilization [format \
  "%.2f%% (from %.1f, at most %.1f): cells %.4f mm2, SRAMs %.4f mm2, core %.4f mm2" \
  $utilization $utilization_low $utilization_high [expr { $cell_area / $square }] [expr { $macro_area / $square }] \
  [expr { $core_area / $square }]]
puts [format "     placed cells %d without %d fill and decap cells" [llength $cells] $fill_count]

# Macros
set expected_macros {RM_IHPSG13_1P_256x48_c2_bm_bist 6 RM_IHPSG13_2P_256x32_c2_bm_bist 4}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
set count_right [expr { [dict size $counts] == [dict size $expected_macros] }]
dict for { name count } $expected_macros {
  if { ![dict exists $counts $name] || [dict get $counts $name] != $count } {
    set count_right 0
  }
}
judge $count_right macros/count "found {$counts}, expected {$expected_macros}"

set turned {}
set loose {}
foreach inst $macros {
  if { [$inst getOrient] ni {R0 MX} } {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend loose "[$inst getName] [$inst getPlacementStatus]"
  }
}
judge [expr { ![llength $turned] }] macros/orientation "R0 or MX only; [llength $turned] otherwise[some $turned]"
judge [expr { ![llength $loose] }] macros/fixed "[llength $loose] not fixed in place[some $loose]"

set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    set second [$other getBBox]
    if { [$inst getName] < [$other getName] && [$box xMax] > [$second xMin] && [$second xMax] > [$box xMin]
         && [$box yMax] > [$second yMin] && [$second yMax] > [$box yMin] } {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
}
judge [expr { ![llength $outside] && ![llength $overlaps] }] macros/inside \
  "[llength $outside] outside the core, [llength $overlaps] overlapping[some [concat $outside $overlaps]]"

# Halos
# Rows stop MACRO_ROW_HALO short of every macro, so no standard cell and no row may come nearer.
set halo [expr { round([dict get $settings MACRO_ROW_HALO] * $dbu) }]
set near {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  foreach cell $cells {
    set other [$cell getBBox]
    if { [$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1 } {
      lappend near "[$cell getName] by [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    set other [$row getBBox]
    if { [$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1 } {
      lappend near "row [$row getName] by [$inst getName]"
    }
  }
}
judge [expr { $halo > 0 && ![llength $near] }] macros/halo [format \
  "%.1f um all round, [llength $near] cells or rows inside%s" [expr { $halo / double($dbu) }] [some $near]]

# East strip
# The narrow revision gives up the east 6% of the base die, so on both outlines every macro with its halo
# stays west of the strip line.
set in_strip {}
foreach inst $macros {
  set reach [expr { [[$inst getBBox] xMax] + $halo }]
  if { $reach > $strip_x } {
    lappend in_strip [format "%s to x = %.2f" [$inst getName] [expr { $reach / double($dbu) }]]
  }
}
judge [expr { ![llength $in_strip] }] macros/east_strip [format \
  "[llength $in_strip] reach east of x = %.2f um with the halo%s" [expr { $strip_x / double($dbu) }] [some $in_strip]]

# Row-buffer stack
# Back to back, the SRAMs' edge shapes break the N-well spacing (1.8 um, rule NW.b1) and the Metal2 and
# Metal4 spacing rules, so every two neighbours in the stack stand at least 1.8 um apart. A gap that no
# SRAM's pins face holds no rows.
set stack_gap [expr { round(1.8 * $dbu) }]
proc pins_face_up { inst } {
  set above 0
  set below 0
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin yMin] + [$pin yMax] > 2 * $middle } {
      incr above
    } else {
      incr below
    }
  }
  return [expr { $above > $below }]
}

set stack {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist" } {
    lappend stack [list [[$inst getBBox] yMin] $inst]
  }
}
set stack [lmap entry [lsort -integer -index 0 $stack] { lindex $entry 1 }]
set gaps {}
set narrow_gaps {}
set filled_gaps {}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  set low [$lower getBBox]
  set high [$upper getBBox]
  set x0 [expr { max([$low xMin], [$high xMin]) }]
  set x1 [expr { min([$low xMax], [$high xMax]) }]
  if { $x0 >= $x1 } {
    continue
  }
  set gap [expr { [$high yMin] - [$low yMax] }]
  set back_to_back [expr { ![pins_face_up $lower] && [pins_face_up $upper] }]
  set pair "[$lower getName] and [$upper getName]"
  lappend gaps [format "%.2f%s" [expr { $gap / double($dbu) }] [expr { $back_to_back ? " back to back" : "" }]]
  if { $gap < $stack_gap } {
    lappend narrow_gaps [format "%s %.2f um apart" $pair [expr { $gap / double($dbu) }]]
  }
  if { $back_to_back } {
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [$low yMax] && [$box yMin] < [$high yMin] } {
        lappend filled_gaps "row [$row getName] between $pair"
      }
    }
  }
}
judge [expr { [llength $stack] == 6 && ![llength $narrow_gaps] && ![llength $filled_gaps] }] macros/stack_gaps \
  "gaps {[join $gaps ", "]} um; [llength $narrow_gaps] under 1.8 um, [llength $filled_gaps] rows in a back-to-back gap[some [concat $narrow_gaps $filled_gaps]]"

# Pins
set hub [concat vec_in_valid vec_in_ready [bus vec_in_data 46] map_in_valid map_in_ready [bus map_in_data 32] \
  map_out_valid map_out_ready [bus map_out_data 32]]
set west [concat fab_clk fab_rst_n ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
  [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata 32] frame_start frame_done irq]
set north {core_clk core_rst_n}
set east [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set wanted_edge {}
foreach {edge names} [list south $hub west $west north $north east $east] {
  foreach name $names {
    dict set wanted_edge $name $edge
  }
}

set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set misplaced {}
set high_pins {}
set supply_pins {}
set position {}
set east_end {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend supply_pins $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if { [[$box getTechLayer] getRoutingLevel] > $top_signal_level } {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if { ![llength $boxes] } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set edge ""
  if { [$box yMin] == [$die yMin] } {
    set edge south
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
  } elseif { [$box xMin] == [$die xMin] } {
    set edge west
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
  }
  dict set position $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict set east_end $name [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  if { ![dict exists $wanted_edge $name] } {
    lappend misplaced "$name is no port of the pin sheet"
  } elseif { $edge ne [dict get $wanted_edge $name] } {
    lappend misplaced "$name on [expr { $edge eq "" ? "no edge" : $edge }], wanted [dict get $wanted_edge $name]"
  }
}
foreach name [dict keys $wanted_edge] {
  if { [$block findBTerm $name] eq "NULL" } {
    lappend misplaced "$name missing"
  }
}
judge [expr { ![llength $misplaced] }] pins/edges "[dict size $wanted_edge] ports on their edges; [llength $misplaced] not[some $misplaced]"
judge [expr { ![llength $high_pins] }] pins/layers "[llength $high_pins] above Metal5[some $high_pins]"

# Supply pins are the TopMetal1 straps
set supply_layers {}
foreach name {VDD VSS} {
  set layers [lsort -unique [expr { [dict exists $supply_pins $name] ? [dict get $supply_pins $name] : "none" }]]
  lappend supply_layers "$name on $layers"
}
judge [expr { $supply_layers eq {{VDD on TopMetal1} {VSS on TopMetal1}} }] pins/supply [join $supply_layers ", "]

# South pins run west to east in the hub's order, bits ascending
set out_of_order {}
set previous ""
foreach name $hub {
  if { ![dict exists $position $name] } {
    continue
  }
  set x [lindex [dict get $position $name] 0]
  if { $previous ne "" && $x <= [lindex $previous 1] } {
    lappend out_of_order "$name after [lindex $previous 0]"
  }
  set previous [list $name $x]
}
judge [expr { ![llength $out_of_order] }] pins/south_order "[llength $hub] hub pins; [llength $out_of_order] out of order[some $out_of_order]"

# North and south pins stay west of the strip line by the halo on both outlines
set in_strip {}
foreach name [concat $hub $north] {
  if { [dict exists $east_end $name] && [dict get $east_end $name] + $halo > $strip_x } {
    lappend in_strip [format "%s to x = %.2f" $name [expr { [dict get $east_end $name] / double($dbu) }]]
  }
}
judge [expr { ![llength $in_strip] }] pins/east_strip [format \
  "[llength $in_strip] north or south pins less than %.1f um west of x = %.2f um%s" \
  [expr { $halo / double($dbu) }] [expr { $strip_x / double($dbu) }] [some $in_strip]]

# East pins keep clear of the map banks' height in both outlines
set over_banks {}
foreach inst $macros {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  foreach name $east {
    if { [dict exists $position $name] } {
      set y [lindex [dict get $position $name] 1]
      if { $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo } {
        lappend over_banks "$name beside [$inst getName]"
      }
    }
  }
}
judge [expr { ![llength $over_banks] }] pins/east_height "[llength $over_banks] east pins level with a map bank[some $over_banks]"

# Port cells stand beside their pins
# Every cell on a signal port's net, the port buffer or a hold delay cell in front of it, lies within 50 um of the
# pin (centre to pin, Manhattan), so that the views' pin capacitance and arcs hold at the chip.
set port_reach 50.0
set far_ports {}
set port_cells 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                          + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu) }]
    incr port_cells
    if { $distance > $port_reach } {
      lappend far_ports [format "%s (%s, %.0f um)" [$bterm getName] [[$iterm getInst] getName] $distance]
    }
  }
}
judge [expr { $port_cells > 0 && ![llength $far_ports] }] pins/port_cells [format \
  "%d cells on port nets; %d more than %.0f um from their pin%s" $port_cells [llength $far_ports] $port_reach \
  [some $far_ports]]

# Scan chains
proc is_scan_flop { inst } {
  return [expr { [$inst findITerm SCD] ne "NULL" }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# One input and one output, such as a buffer, inverter or delay cell
proc single_input { inst } {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  return [expr { [llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : "NULL" }]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if { [$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL" } {
      set net [$gate_clock getNet]
    } elseif { [set input [single_input $inst]] ne "NULL" } {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# What a scan signal reaches through buffers and inverters: scan data pins and scan output ports
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend found [list flop $inst]
      } elseif { [single_input $inst] ne "NULL" } {
        lappend pending [output_net $inst]
      }
    }
  }
  return $found
}

# First stage of a synchronizer: D comes from a register of the other clock, or from a port that is not
# timed with the flop's own clock (a reset pin), through buffers and inverters only
proc first_stage { inst clock_of } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 20 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [expr { [$bterm getName] in {core_rst_n fab_rst_n} }]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [dict exists $clock_of $source] } {
      return [expr { [dict get $clock_of $source] ne [dict get $clock_of $inst] }]
    }
    set input [single_input $source]
    if { $input eq "NULL" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 fab_clk}
set clock_of {}
set plain_flops {}
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    dict set clock_of $inst [clock_source [[$inst findITerm CLK] getNet]]
  } elseif { [regexp {^sg13g2_df} [[$inst getMaster] getName]] } {
    lappend plain_flops [$inst getName]
  }
}
judge [expr { ![llength $plain_flops] }] scan/full "[dict size $clock_of] scan flops; [llength $plain_flops] without scan[some $plain_flops]"

set on_chain {}
set chain_faults {}
set lengths {}
dict for { index clock } $chain_clock {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set ended ""
  set last ""
  while { $ended eq "" } {
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      set ended "[llength $loads] scan loads after [expr { $last eq "" ? "scan_in\[$index\]" : [$last getName] }]"
      break
    }
    lassign [lindex $loads 0] kind load
    if { $kind eq "port" } {
      set ended $load
      break
    }
    if { [dict exists $on_chain $load] } {
      set ended "[$load getName] on two chains"
      break
    }
    dict set on_chain $load $index
    incr length
    set last $load
    if { [dict get $clock_of $load] ne $clock } {
      lappend chain_faults "chain $index has [$load getName] on '[dict get $clock_of $load]'"
    }
    set net [[$load findITerm Q] getNet]
  }
  if { $ended ne "scan_out\[$index\]" } {
    lappend chain_faults "chain $index ends at $ended"
  } elseif { $last ne "" && [first_stage $last $clock_of] } {
    lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set stitched [dict size $on_chain]
judge [expr { ![llength $chain_faults] }] scan/chains "8 chains, 0 to 6 on core_clk and 7 on fab_clk, lengths {$lengths}[some $chain_faults]"
set off_chain {}
dict for { inst clock } $clock_of {
  if { ![dict exists $on_chain $inst] } {
    lappend off_chain [$inst getName]
  }
}
judge [expr { ![llength $off_chain] }] scan/stitched "$stitched of [dict size $clock_of] scan flops on a chain, [llength $off_chain] off[some $off_chain]"

# Routing layers
# Signals stay on Metal1 to Metal5, the grid ends on TopMetal1, and TopMetal2 belongs to the chip.
judge [expr { [dict get $settings MAX_ROUTING_LAYER] eq "Metal5" }] layers/setting "MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER]"

set supply_high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set via [expr { [$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia] }]
        set layer [$via getTopLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if { [$layer getName] eq "TopMetal2" } {
        lappend supply_high [$net getName]
        break
      }
    }
  }
}
judge [expr { ![llength $supply_high] }] layers/supply "[llength $supply_high] supply nets with shapes on TopMetal2[some $supply_high]"

set decoder [odb::dbWireDecoder]
set shapes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT RECT}
set shape_codes {}
foreach name $shapes {
  lappend shape_codes [set ::odb::dbWireDecoder_$name]
}
set routed 0
set signal_high {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK RESET SCAN} || [$net getWire] eq "NULL" } {
    continue
  }
  incr routed
  $decoder begin [$net getWire]
  while { [set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $code in $shape_codes } {
      set layer [$decoder getLayer]
    } elseif { $code == $::odb::dbWireDecoder_TECH_VIA } {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif { $code == $::odb::dbWireDecoder_VIA } {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if { [$layer getRoutingLevel] > $top_signal_level } {
      lappend signal_high "[$net getName] on [$layer getName]"
      break
    }
  }
}
if { $stage eq "final" } {
  judge [expr { $routed > 0 && ![llength $signal_high] }] layers/signals "$routed routed nets, [llength $signal_high] above Metal5[some $signal_high]"
}

if { $failures } {
  puts "FLOORPLAN CHECK FAIL: $failures checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
