# Drivers of nets over the transition limit
# repair_design times every net that it may change on placement estimates, which read a routed detour short, so a net
# that extraction puts over the limit can stay there: on the base outline of run 1d119b7 the ECO's first round left
# fanout22808, an sg13g2_buf_1 driving eight row-buffer input drivers, at 1.09 ns against the block's 1.0 ns. Such a
# net's driver gets the next size of its family, on this session's extracted parasitics, until no net is over.

namespace eval eco_drivers {
  variable rounds 4

  # Driver instances of every net with a pin over its slew limit, from the timer's report
  proc violators {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
      if { ![regexp {^(\S+)/(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name term] } {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if { $inst eq "NULL" } {
        error "eco_drivers: no instance $name in the database"
      }
      set net [[$inst findITerm $term] getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock] } {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    return [dict values $drivers]
  }

  # The next larger master of a cell's family (name_N), or NULL
  proc next_size { master } {
    if { ![regexp {^(.+)_([0-9]+)$} [$master getName] -> family size] } {
      return NULL
    }
    set best NULL
    foreach library [[ord::get_db] getLibs] {
      foreach other [$library getMasters] {
        if { [regexp {^(.+)_([0-9]+)$} [$other getName] -> other_family other_size] && $other_family eq $family
             && $other_size > $size && ($best eq "NULL" || $other_size < [lindex [split [$best getName] _] end]) } {
          set best $other
        }
      }
    }
    return $best
  }

  proc upsize { } {
    variable rounds
    set resized {}
    for { set round 0 } { $round < $rounds } { incr round } {
      set drivers [violators]
      if { ![llength $drivers] } {
        break
      }
      set changed 0
      foreach inst $drivers {
        set bigger [next_size [$inst getMaster]]
        if { $bigger ne "NULL" } {
          $inst swapMaster $bigger
          dict set resized [$inst getName] [$bigger getName]
          incr changed
        }
      }
      if { !$changed } {
        break
      }
    }
    puts "ECO drivers: [dict size $resized] drivers of nets over the transition limit resized\
      ([join [lmap {name master} $resized { format {%s to %s} $name $master }] {, }]),\
      [sta::max_slew_violation_count] pins still over"
  }
}
