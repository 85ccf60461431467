# Shared tie cells
# The flow gives every tied pin a tie cell of its own. Here 7,236 of them, mostly on the reset pins of flops that
# have none and on the SRAMs' test pins, took 1.3% of the core. After global placement, the loads of each tie kind
# are grouped by place, and each group of at most eight keeps one tie, which moves to the group's centre.

proc share_ties { tie_masters group_limit bucket_um } {
  set block [ord::get_db_block]
  set bucket [expr { round($bucket_um * [$block getDbUnitsPerMicron]) }]
  set before 0
  set after 0
  foreach master_name $tie_masters {
    # Loads by bucket, each with the tie that drives it
    set buckets {}
    set ties {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ne $master_name } {
        continue
      }
      # A tie that drives a port keeps its net
      set output_net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output_net [$iterm getNet]
        }
      }
      if { $output_net eq "NULL" || [llength [$output_net getBTerms]] } {
        continue
      }
      lappend ties $inst
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { [$load isInputSignal] } {
            set location [[$load getInst] getLocation]
            set key "[expr { [lindex $location 0] / $bucket }],[expr { [lindex $location 1] / $bucket }]"
            dict lappend buckets $key [list $load [lindex $location 0] [lindex $location 1]]
          }
        }
      }
    }
    incr before [llength $ties]

    # A tie with a load outside its bucket group keeps it, so every tie is first emptied
    set spare $ties
    foreach key [dict keys $buckets] {
      set loads [lsort -integer -index 1 [dict get $buckets $key]]
      for { set first 0 } { $first < [llength $loads] } { incr first $group_limit } {
        set group [lrange $loads $first [expr { $first + $group_limit - 1 }]]
        set tie [lindex $spare 0]
        set spare [lrange $spare 1 end]
        set output ""
        foreach iterm [$tie getITerms] {
          if { [$iterm isOutputSignal] } {
            set output $iterm
          }
        }
        set net [$output getNet]
        set x 0
        set y 0
        foreach entry $group {
          lassign $entry load load_x load_y
          set old_net [$load getNet]
          if { $old_net ne $net } {
            $load disconnect
            $load connect $net
          }
          incr x $load_x
          incr y $load_y
        }
        $tie setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
        $tie setPlacementStatus PLACED
        incr after
      }
    }

    # Ties left without loads, and their nets
    foreach tie $spare {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$iterm isOutputSignal] } {
          foreach load [$net getITerms] {
            if { [$load isInputSignal] } {
              error "share_ties: [[$load getInst] getName] is still on a tie that is to go"
            }
          }
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
          break
        }
      }
    }
  }
  puts "Ties: $before tie cells shared as $after, at most $group_limit loads each"
}
