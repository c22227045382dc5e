# Clock tree construction: leaf drivers at sink clusters, clock gates cloned to their clusters, and
# buffer levels above them, so that every sink of a clock passes the same number of stages

# Sink pins and their locations
proc pin_location {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_sink {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [string match clk* [[$term getMTerm] getName]]
  }
  return [expr {[$master isSequential] && [[$term getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]}]
}

# Groups of at most size items {term x y}, each within a box of at most span um across (width plus
# height), split at the median of the longer side, so that the groups of one level drive similar loads
proc split_groups {items size {span 1e9}} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($count == 1 || ($width + $height) / 1000.0 <= $span)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {max(1, ($count * $first_groups + $groups - 1) / $groups)}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [split_groups [lrange $sorted $cut end] $size $span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst location} {
  lassign $location x y
  set grid 5
  $inst setLocation [expr {$x / $grid * $grid}] [expr {$y / $grid * $grid}]
  $inst setPlacementStatus PLACED
}

# A buffer at the group's centroid that drives the group's pins on a net of its own
proc drive_group {items master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [new_clock_net ${name}_net]
  [$inst findITerm X] connect $net
  foreach item $items {
    set term [lindex $item 0]
    $term disconnect
    $term connect $net
  }
  place_at $inst [centroid $items]
  return $inst
}

# Leaf buffers on a net: its sinks in clusters, each with a buffer at its centroid. Returns the buffers'
# inputs as items {term x y}.
proc add_leaves {net sinks leaf master name} {
  lassign $leaf size span
  set inputs {}
  foreach cluster [split_groups $sinks $size $span] {
    set buffer [drive_group $cluster $master ${name}_[llength $inputs]]
    set term [$buffer findITerm A]
    lappend inputs [list $term {*}[pin_location $term]]
  }
  return $inputs
}

# A clock gate drives leaf buffers at its registers' clusters, and gets a clone for each further group of
# them, with the same clock, enable and test enable nets, so that a gate stands at the level of a buffer
# above the leaves. Returns the gates' clock inputs.
proc clone_gate {gate leaf group master leaf_master prefix} {
  set block [ord::get_db_block]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated_net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {![is_sink $term]} {
      error "clock tree: [[$term getInst] getName] behind clock gate [$gate getName] is no register"
    }
    lappend sinks [list $term {*}[pin_location $term]]
  }
  set leaves [add_leaves $gated_net $sinks $leaf $leaf_master $prefix]
  $gate swapMaster $master
  set inputs {}
  set index 0
  lassign $group size span
  foreach cluster [split_groups $leaves $size $span] {
    if {$index == 0} {
      set driver $gate
      set net $gated_net
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK GATE SCE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net "[$gated_net getName]_clone_$index"]
      [$driver findITerm GCLK] connect $net
    }
    foreach item $cluster {
      set term [lindex $item 0]
      $term disconnect
      $term connect $net
    }
    place_at $driver [centroid $cluster]
    set term [$driver findITerm CLK]
    lappend inputs [list $term {*}[pin_location $term]]
    incr index
  }
  return $inputs
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Repeaters from beside the root's driver to the tree's root buffer, at most step um apart along an
# L-shaped route, so that the long wire from the clock pin to the middle of the sinks keeps its slew
proc add_trunk {clock root_net root_input step master} {
  set block [ord::get_db_block]
  lassign [pin_location [$root_net getFirstOutput]] x0 y0
  lassign [pin_location $root_input] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set input $root_input
  for {set index $count} {$index >= 1} {incr index -1} {
    # Point at this fraction of the route, first upright from the driver, then across
    set along [expr {$length * ($index - 1) / $count * 1000.0}]
    set upright [expr {abs($y1 - $y0)}]
    if {$along <= $upright} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]]
    } else {
      set location [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $upright)}] $y1]
    }
    set location [lmap value $location {expr {int($value)}}]
    set inst [odb::dbInst_create $block $master ${clock}_trunk_$index]
    set net [new_clock_net ${clock}_trunk_${index}_net]
    [$inst findITerm X] connect $net
    $input connect $net
    place_at $inst $location
    set input [$inst findITerm A]
  }
  $input connect $root_net
  return $count
}

# Tree below one root net. Loads of the root that match keep stay on it (clock generation). Registers
# and SRAM clock pins form leaf clusters with a buffer each, clock gates are cloned to leaf clusters of
# their own, and buffer levels join the leaf drivers up to one root buffer in the middle of the sinks,
# which a repeated trunk joins to the root.
proc build_tree {clock root_net keep options} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf_master [$db findMaster [dict get $options leaf_buffer]]
  set gate_master [$db findMaster [dict get $options gate_cell]]
  set buffer_master [$db findMaster [dict get $options buffer]]

  # Sinks and gates on the root
  set sinks {}
  set gates {}
  foreach term [$root_net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {[matches_any $name $keep]} {
      continue
    }
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[is_sink $term]} {
      lappend sinks [list $term {*}[pin_location $term]]
    } else {
      error "clock tree: $name on $clock's root is neither register, SRAM nor clock gate"
    }
  }

  # Leaves, and the first level above them: buffers over the free leaves, and the clock gates (cloned)
  # over the gated ones
  set leaf [dict get $options leaf]
  set leaf_inputs [add_leaves $root_net $sinks $leaf $leaf_master ${clock}_leaf]
  set leaves [llength $leaf_inputs]
  set levels [dict get $options levels]
  lassign [lindex $levels 0] size span
  set inputs {}
  set index 0
  foreach group [split_groups $leaf_inputs $size $span] {
    set buffer [drive_group $group $buffer_master ${clock}_level1_$index]
    set term [$buffer findITerm A]
    lappend inputs [list $term {*}[pin_location $term]]
    incr index
  }
  set buffers $index
  set clones 0
  set gate_index 0
  foreach gate $gates {
    set gate_inputs [clone_gate $gate $leaf [dict get $options gate] $gate_master $leaf_master ${clock}_gated_leaf_$gate_index]
    incr clones [expr {[llength $gate_inputs] - 1}]
    lappend inputs {*}$gate_inputs
    incr gate_index
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${clock}_gated_leaf_* [$inst getName]]} {
      incr leaves
    }
  }

  # Buffer levels, the last one repeated until a single buffer remains
  set level 2
  while {[llength $inputs] > 1} {
    lassign [lindex $levels [expr {min($level, [llength $levels]) - 1}]] size span
    set groups [split_groups $inputs $size $span]
    # A level that joins nothing would repeat for ever: its inputs go to one buffer instead.
    if {[llength $groups] >= [llength $inputs]} {
      set groups [list $inputs]
    }
    set next {}
    set index 0
    foreach group $groups {
      set name [expr {[llength $groups] == 1 ? "${clock}_root" : "${clock}_level${level}_$index"}]
      set buffer [drive_group $group $buffer_master $name]
      set term [$buffer findITerm A]
      lappend next [list $term {*}[pin_location $term]]
      incr index
      incr buffers
    }
    set inputs $next
    incr level
  }

  set repeaters [add_trunk $clock $root_net [lindex $inputs 0 0] [dict get $options trunk_step] $buffer_master]
  puts [format "clock tree: %-12s %5d sinks, %3d gates with %3d clones, %3d leaf buffers, %3d buffers above in %d levels, %d trunk repeaters" \
    $clock [llength $sinks] [llength $gates] $clones $leaves $buffers [expr {$level - 1}] $repeaters]
}
