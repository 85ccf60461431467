# Placed buffer trees for nets of high fanout

proc instance_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split located items {x y payload} into groups of at most size, by halving along the wider side
proc split_by_location { items size } {
  set count [llength $items]
  if { $count <= $size } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]

  # Both halves get whole groups, so every group but a few is full
  set groups [expr { ($count + $size - 1) / $size }]
  set first_count [expr { round(double($count) * ($groups / 2) / $groups) }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $first_count - 1 }]] $size] \
    [split_by_location [lrange $sorted $first_count end] $size]]
}

# Loads of a net through any buffers, which are removed on the way
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [[$output getNet] getBTerms]] == 0 } {
      set output_net [$output getNet]
      set loads [concat $loads [net_loads $output_net]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Replace the loads of a net by a tree of buffers, each driving at most max_fanout loads from its group's
# centre. Leaves use leaf_cell and every level above uses upper_cell. Detailed placement legalizes them.
proc build_fanout_tree { net_name max_fanout leaf_cell upper_cell } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    error "no net $net_name"
  }

  # A port keeps its own input buffer, and the tree hangs below it
  set port_loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend port_loads $iterm
    }
  }
  if { [llength [$net getBTerms]] && [llength $port_loads] == 1 } {
    set port_buffer [[lindex $port_loads 0] getInst]
    if { [string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
      set net [[$port_buffer findITerm X] getNet]
    }
  }

  set loads {}
  foreach iterm [net_loads $net] {
    lappend loads [list {*}[instance_center [$iterm getInst]] $iterm]
  }
  set sink_count [llength $loads]

  set level 0
  set buffers 0
  while { [llength $loads] > $max_fanout } {
    set master [$db findMaster [expr { $level == 0 ? $leaf_cell : $upper_cell }]]
    set next {}
    set index 0
    foreach group [split_by_location $loads $max_fanout] {
      # Verilog keeps instances and nets in one name space, so the two names differ
      set name "${net_name}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $output
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $output
        incr x_sum $x
        incr y_sum $y
      }
      set x [expr { $x_sum / [llength $group] }]
      set y [expr { $y_sum / [llength $group] }]
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
  }

  foreach load $loads {
    [lindex $load 2] connect $net
  }
  puts "Fanout tree on $net_name: $sink_count loads, $buffers buffers in $level levels"
}
