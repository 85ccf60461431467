# Scan: flop swap before the power grid, chains stitched by location after global placement

# Every flop the kit maps to, and its scan twin with the same pins plus SCD and SCE
set ::scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Swap each flop for its scan twin in place. SCE goes to the scan enable, and SCD to the flop's own Q
# until the chains are stitched, so no input floats in between.
proc scan_swap_flops { enable_port } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $::scan_twins $master_name] } {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master_name]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc is_scan_flop { inst } {
  return [expr { [lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0 }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        if { [[$input getMTerm] getName] in {CLK A} } {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# First stage of a synchronizer: its D comes straight from a flop of the other clock, a tie cell or an input
# port (through port buffers at most), and its Q feeds a single flop of its own clock, the second stage.
# A false match only moves a flop away from a chain's end.
proc is_sync_first_stage { inst clock_of } {
  set net [[$inst findITerm D] getNet]
  set source NULL
  for { set depth 0 } { $depth < 4 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set source port
      }
    }
    set driver [net_driver $net]
    if { $source ne "NULL" || $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    if { ![string match sg13g2_buf_* [[$source getMaster] getName]] } {
      break
    }
    set net [[$source findITerm A] getNet]
    set source NULL
  }
  if { $source eq "NULL" } {
    return 0
  }
  if { $source ne "port" } {
    if { [dict exists $clock_of $source] } {
      if { [dict get $clock_of $source] eq [dict get $clock_of $inst] } {
        return 0
      }
    } elseif { ![string match *tie* [[$source getMaster] getName]] } {
      return 0
    }
  }
  set loads 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" } {
      incr loads
    }
  }
  return [expr { $loads == 1 }]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Chains of one clock: columns of equal length from west to east, each a snake in bands of band_um
proc order_chains { flops count band_um } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set band [expr { round($band_um * $dbu) }]
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      set inst [lindex $entry 1]
      lassign [center $inst] x y
      set row [expr { $y / $band }]
      set along [expr { $row % 2 ? -$x : $x }]
      lappend keyed [list $row $along $inst]
    }
    set chain_flops {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend chain_flops [lindex $entry 2]
    }
    lappend chains $chain_flops
  }
  return $chains
}

# Chains from an earlier run's report, which must hold every scan flop exactly once
proc read_chain_order { path flops_of } {
  set block [ord::get_db_block]
  set file [open $path]
  set chains {}
  set seen {}
  set index ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain ([0-9]+) clock \S+ length [0-9]+$} $line -> index] } {
      dict set chains $index {}
    } elseif { [regexp {^  (\S+)$} $line -> name] && $index ne "" } {
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        error "scan order $path names $name, which is not in the design"
      }
      dict lappend chains $index $inst
      dict set seen $name 1
    } elseif { [string trim $line] ne "" } {
      error "scan order $path: cannot read '$line'"
    }
  }
  close $file
  set total 0
  dict for { clock flops } $flops_of {
    incr total [llength $flops]
  }
  if { [dict size $seen] != $total } {
    error "scan order $path holds [dict size $seen] flops, the design $total"
  }
  return $chains
}

# Remove what drove a port before the chain took it over, a tie cell and any port buffer
proc remove_dead_drivers { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
    }
    set driver [net_driver $net]
    set next NULL
    if { $driver ne "NULL" } {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the chains. chains_by_clock is a list of clock port and chain indices, such as
# {core_clk {0 1 2} fab_clk {3}}. A chain never crosses clocks and never ends on a synchronizer's first stage.
proc scan_stitch { chains_by_clock in_port out_port report_file } {
  set block [ord::get_db_block]
  set clock_of {}
  set flops_of {}
  foreach inst [$block getInsts] {
    if { [is_scan_flop $inst] } {
      set clock [clock_port [$inst findITerm CLK]]
      dict set clock_of $inst $clock
      dict lappend flops_of $clock $inst
    }
  }
  foreach clock [dict keys $flops_of] {
    if { ![dict exists $chains_by_clock $clock] } {
      error "[llength [dict get $flops_of $clock]] scan flops on clock '$clock', which has no chain"
    }
  }

  # A revision of the outline keeps the chains of the design it revises, flop for flop
  set given {}
  if { [info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne "" } {
    set given [read_chain_order $::env(SCAN_ORDER) $flops_of]
  }

  set report [open $report_file w]
  dict for { clock indices } $chains_by_clock {
    if { [dict size $given] } {
      set chains {}
      foreach index $indices {
        lappend chains [dict get $given $index]
      }
    } else {
      set chains [order_chains [dict get $flops_of $clock] [llength $indices] 40.0]
    }
    foreach index $indices chain $chains {
      set last [expr { [llength $chain] - 1 }]
      while { $last > 0 && [is_sync_first_stage [lindex $chain $last] $clock_of] } {
        incr last -1
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

      set previous [port_net "$in_port\[$index\]"]
      foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
      }
      set out_bterm [$block findBTerm "$out_port\[$index\]"]
      set old_net [$out_bterm getNet]
      $out_bterm disconnect
      $out_bterm connect $previous
      if { $old_net ne "NULL" } {
        remove_dead_drivers $old_net
      }

      puts $report "chain $index clock $clock length [llength $chain]"
      foreach inst $chain {
        puts $report "  [$inst getName]"
      }
      puts "Scan: chain $index on $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
  }
  close $report
}
