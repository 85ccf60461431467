# Macro placement from the data flow: row buffers against the north edge, map banks above the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Macros by master and instance path, in index order
proc find_srams { master_name path_pattern count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_name under $path_pattern, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc master_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Positions go onto the Metal2 and Metal3 track grid. R0 puts the pins on the bottom edge, MX on the top.
proc place_sram { inst x y orientation } {
  set x [expr { floor($x / 0.48) * 0.48 }]
  set y [expr { floor($y / 0.42) * 0.42 }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %-60s %-2s x %8.2f y %8.2f" [$inst getName] $orientation $x $y]
}

set channel 100.0

# Row buffers
# Three facing pairs stacked down from the north edge, upper R0 and lower MX, each pair's pins facing into
# its own channel. The channels open east into the window. Back to back, the macros' edge shapes break the
# N-well (1.8 um) and Metal2 and Metal4 spacing rules, so the pairs stand 5.04 um apart. The halo keeps rows
# out of that gap.
set row_buffers [find_srams RM_IHPSG13_1P_256x48_c2_bm_bist u_rowbuf* 6]
lassign [master_size [lindex $row_buffers 0]] row_width row_height
set stack_x [expr { $core_x0 + 150.0 }]
set pair_gap 5.04
set top $core_y1
set channels {}
foreach {upper lower} $row_buffers {
  set upper_y [expr { floor(($top - $row_height) / 0.42) * 0.42 }]
  set lower_y [expr { floor(($upper_y - $channel - $row_height) / 0.42) * 0.42 }]
  place_sram $upper $stack_x $upper_y R0
  place_sram $lower $stack_x $lower_y MX
  lappend channels [list $lower $upper]
  set top [expr { $lower_y - $pair_gap }]
}

# Map banks
# Two facing pairs side by side, lower MX and upper R0, about 150 um above the south edge. The east pair
# ends one halo west of the strip line, the narrow outline's core edge, so that both outlines keep the same
# macro places. The slot between the pairs carries the fetch vector.
set map_banks [find_srams RM_IHPSG13_2P_256x32_c2_bm_bist u_prior* 4]
lassign [master_size [lindex $map_banks 0]] bank_width bank_height
set east_end [expr { floor(($::env(STRIP_X) - $::env(MACRO_ROW_HALO)) / 0.48) * 0.48 }]
set slot 100.0
set lower_y [expr { $core_y0 + 150.0 }]
set upper_y [expr { $lower_y + $bank_height + $channel }]
set pair_x [expr { $east_end - 2 * $bank_width - $slot }]
foreach {lower upper} $map_banks {
  place_sram $lower $pair_x $lower_y MX
  place_sram $upper $pair_x $upper_y R0
  set pair_x [expr { $pair_x + $bank_width + $slot }]
}

# Row-buffer channels
# The global placer filled the row-buffer channels with logic that only passes through, and global routing
# then overflowed at the channels' ends over the macros' pin edges: on the 359-row core the lowest channel held
# 20% more cells than on the 370-row core, whose stack stood 41.58 um higher, and the narrow outline's global
# route did not converge (61 overflowing edges after 234 extra rounds, all at that channel's ends). A soft
# blockage keeps the global placer out of each channel, between the macros' halos. The capture registers and
# SRAM input drivers are put at the pins after global placement, and legalization, repair and the tree may
# still place cells there.
set halo $::env(MACRO_ROW_HALO)
foreach pair $channels {
  lassign $pair lower upper
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  set x0 [expr { [$lower_box xMin] / double($dbu) }]
  set x1 [expr { [$lower_box xMax] / double($dbu) }]
  set y0 [expr { [$lower_box yMax] / double($dbu) + $halo }]
  set y1 [expr { [$upper_box yMin] / double($dbu) - $halo }]
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  puts [format "soft blockage x %8.2f to %8.2f, y %8.2f to %8.2f" $x0 $x1 $y0 $y1]
}

# Pocket under the west map banks
# The 150 um between the core's south edge and the lower west bank held about 2,300 cells of the evidence unit
# on run f16c470, and candidates 0 to 3's cover group stood there, two macros south of the E6 argmax that takes
# its finalists. The group's best score then crossed both banks through nine wire buffers (1.8 ns), the narrow
# outline's worst path. A soft blockage keeps the global placer out of the pocket, up to 30 um west of the first
# map-in pin, whose port logic keeps the rest.
set map_in_x ""
foreach bterm [$block getBTerms] {
  if { [string match map_in_* [$bterm getName]] } {
    set pin_x [expr { [[$bterm getBBox] xMin] / double($dbu) }]
    set map_in_x [expr { $map_in_x eq "" ? $pin_x : min($map_in_x, $pin_x) }]
  }
}
if { $map_in_x eq "" } {
  error "the map-in pins are not placed"
}
set west_bank [lindex $map_banks 0]
set bank_box [$west_bank getBBox]
set x0 [expr { [$bank_box xMin] / double($dbu) }]
set x1 [expr { min([$bank_box xMax] / double($dbu), $map_in_x - 30.0) }]
set y1 [expr { [$bank_box yMin] / double($dbu) - $halo }]
create_blockage -region [list $x0 $core_y0 $x1 $y1] -soft
puts [format "soft blockage x %8.2f to %8.2f, y %8.2f to %8.2f" $x0 $x1 $core_y0 $y1]
