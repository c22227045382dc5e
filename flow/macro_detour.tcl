# Detours round the SRAMs, for the ECO on the routed database
#
# The SRAM view obstructs met1 to met4 over the whole macro, so no signal can cross one. The global router
# still takes some connections straight across a macro when the channels beside it are full (a gcell over
# a macro costs it no more than an overflowing gcell in a channel), and the detailed router, which keeps to
# the global route's guides, then leaves shorts against the macro's obstruction there. macro_detours finds
# the signal nets whose guides run inside a macro and gives each of their crossing connections a path of
# straight pieces round it: one buffer at the corner of an L-shaped path that misses every macro, or, where
# both L-shaped paths cross one, two buffers in the channel beside it. The buffers come from the
# library's buf_8 and are placed at those points; legalization and the ECO's repair passes follow.

# Macro outlines in um, each {x0 y0 x1 y1}
proc detour_macros {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

# True when the straight piece from (xa, ya) to (xb, yb), horizontal or vertical, runs inside a macro
# outline shrunk by inset um on each side
proc detour_piece_crosses {macros xa ya xb yb inset} {
  set x0 [expr {min($xa, $xb)}]
  set x1 [expr {max($xa, $xb)}]
  set y0 [expr {min($ya, $yb)}]
  set y1 [expr {max($ya, $yb)}]
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    set mx0 [expr {$mx0 + $inset}]
    set my0 [expr {$my0 + $inset}]
    set mx1 [expr {$mx1 - $inset}]
    set my1 [expr {$my1 - $inset}]
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      return 1
    }
  }
  return 0
}

# True when a path of straight pieces through the points {x y x y ...} misses every macro
proc detour_path_clear {macros points} {
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 3}]] xa ya xb yb
    if {[detour_piece_crosses $macros $xa $ya $xb $yb 1.0]} {
      return 0
    }
  }
  return 1
}

proc detour_length {points} {
  set length 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count - 1} {incr i} {
    lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 3}]] xa ya xb yb
    set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
  }
  return $length
}

# The corner points of the shortest path of straight pieces from (xd, yd) to (xl, yl) that misses every
# macro: one corner of an L, or two corners in a channel beside the macro that the L-shaped paths cross.
# Empty when neither exists.
proc detour_corners {macros xd yd xl yl channel} {
  set best {}
  set best_length 1e30
  foreach corner [list [list $xl $yd] [list $xd $yl]] {
    set points [concat [list $xd $yd] $corner [list $xl $yl]]
    if {[detour_path_clear $macros $points]} {
      set length [detour_length $points]
      if {$length < $best_length} {
        set best $corner
        set best_length $length
      }
    }
  }
  if {$best ne {}} {
    return $best
  }
  foreach box $macros {
    lassign $box mx0 my0 mx1 my1
    # Round a macro on the left or the right, in the channel beside it
    foreach x [list [expr {$mx0 - $channel}] [expr {$mx1 + $channel}]] {
      set corners [list $x $yd $x $yl]
      set points [concat [list $xd $yd] $corners [list $xl $yl]]
      if {[detour_path_clear $macros $points]} {
        set length [detour_length $points]
        if {$length < $best_length} {
          set best $corners
          set best_length $length
        }
      }
    }
    # Round a macro below or above it
    foreach y [list [expr {$my0 - $channel}] [expr {$my1 + $channel}]] {
      set corners [list $xd $y $xl $y]
      set points [concat [list $xd $yd] $corners [list $xl $yl]]
      if {[detour_path_clear $macros $points]} {
        set length [detour_length $points]
        if {$length < $best_length} {
          set best $corners
          set best_length $length
        }
      }
    }
  }
  return $best
}

proc detour_pin_xy {iterm dbu} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A buffer at (x, y) um between the pin's net and the pin; returns the buffer's input pin
proc detour_buffer {block master name x y iterm} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType SIGNAL
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm X] connect $net
  set input [$inst findITerm A]
  $input connect $old
  return $input
}

# True when a signal net's global route guides run inside a macro outline shrunk by inset um
proc detour_guides_cross {net macros inset dbu} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[detour_piece_crosses $macros [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $inset]} {
      return 1
    }
  }
  return 0
}

# Buffers the crossing connections and returns {nets connections buffers unresolved}. A net with global
# route guides counts when they cross a macro, and then each connection whose bounding box meets a macro
# goes round it. A net without guides, added since the global route, counts only where both L-shaped
# paths of a connection cross a macro, since the router finds a way that misses them otherwise.
proc macro_detours {buffer_cell channel inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL" || $master eq ""} {
    error "macro_detours: no cell $buffer_cell"
  }
  set macros [detour_macros $block]
  set crossing 0
  set connections 0
  set buffers 0
  set unresolved {}
  set index 0
  while {[$block findInst "detour${index}_0"] ne "NULL"} {
    incr index
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set routed [expr {[llength [$net getGuides]] > 0}]
    if {$routed && ![detour_guides_cross $net $macros $inset $dbu]} {
      continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq {} || [llength [$net getBTerms]] > 0} {
      if {$routed} {
        lappend unresolved [$net getName]
      }
      continue
    }
    lassign [detour_pin_xy $driver $dbu] xd yd
    set counted 0
    foreach load $loads {
      lassign [detour_pin_xy $load $dbu] xl yl
      if {![detour_piece_crosses $macros [expr {min($xd, $xl)}] [expr {min($yd, $yl)}] \
              [expr {max($xd, $xl)}] [expr {max($yd, $yl)}] $inset]} {
        continue
      }
      set corners [detour_corners $macros $xd $yd $xl $yl $channel]
      if {!$routed && [llength $corners] != 4} {
        continue
      }
      if {!$counted} {
        incr crossing
        set counted 1
      }
      if {$corners eq {}} {
        lappend unresolved "[$net getName] [[$load getInst] getName]/[[$load getMTerm] getName]"
        continue
      }
      incr connections
      # Buffers from the load back to the driver: the last corner drives the load.
      set pin $load
      set count [expr {[llength $corners] / 2}]
      for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] x y
        set pin [detour_buffer $block $master "detour${index}_$i" $x $y $pin]
        incr buffers
      }
      incr index
    }
  }
  return [list $crossing $connections $buffers $unresolved]
}

# Signal nets whose guides run more than inset um inside a macro
proc detour_crossing_count {inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [detour_macros $block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [detour_guides_cross $net $macros $inset $dbu]} {
      incr count
    }
  }
  return $count
}

# Legalizes the detour buffers alone: every other placed cell stays where it is.
proc detour_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match detour* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Guides round the SRAMs
#
# After the detours the global route still takes some connections into a macro's outline: pieces of a
# detoured connection (from its driver to a detour buffer, or from a buffer on) that the incremental route
# lays across a macro again when the channels beside it are full, and the clock trees' upper nets, which
# get no detour buffers.
# The detailed router keeps to the guides, so each such net leaves shorts against the macro's
# obstruction, and its cuts land beside the macro's own cuts, which sign-off's drc does not read (in run
# r11, 1,807 of the router's 1,810 violations lay inside five crossbar SRAMs). macro_guides gives each
# such net new guides: from its driver to each of its other pins along the path of detour_corners (one
# corner of an L that misses every macro, or two corners in the channel beside one), horizontal pieces on
# met3, vertical pieces on met2 and met4 (met4 alone for clock nets, which route on met3 and met4), and
# at each pin and corner a stack of met1 to met4. The router snaps each guide to the gcells that it
# touches. A net with a pin that no such path reaches keeps the global route's guides and is listed.

# The points of a pin from which paths start or end: its centre, and for a pin of a macro first a point
# approach um outside the macro's nearest edge, so that the path reaches the pin across that edge and
# runs along no macro edge inside the gcells that straddle it.
proc macro_guide_term_points {term dbu approach} {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match *dbITerm* $term]} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set m [$inst getBBox]
      set edges [list \
        [expr {$x - [$m xMin] / double($dbu)}] [list [expr {[$m xMin] / double($dbu) - $approach}] $y] \
        [expr {[$m xMax] / double($dbu) - $x}] [list [expr {[$m xMax] / double($dbu) + $approach}] $y] \
        [expr {$y - [$m yMin] / double($dbu)}] [list $x [expr {[$m yMin] / double($dbu) - $approach}]] \
        [expr {[$m yMax] / double($dbu) - $y}] [list $x [expr {[$m yMax] / double($dbu) + $approach}]]]
      set best {}
      set distance 1e30
      foreach {d point} $edges {
        if {$d < $distance} {
          set distance $d
          set best $point
        }
      }
      return [concat $best [list $x $y]]
    }
  }
  return [list $x $y]
}

proc macro_guide_box {net layers x0 y0 x1 y1 dbu} {
  set xa [expr {round(min($x0, $x1) * $dbu)}]
  set ya [expr {round(min($y0, $y1) * $dbu)}]
  set xb [expr {max($xa + 1, round(max($x0, $x1) * $dbu))}]
  set yb [expr {max($ya + 1, round(max($y0, $y1) * $dbu))}]
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $xa $ya $xb $yb] 0
  }
}

# Points {x y x y ...} in the reverse order of their pairs
proc lreverse_pairs {points} {
  set out {}
  for {set i [expr {[llength $points] - 2}]} {$i >= 0} {incr i -2} {
    lappend out [lindex $points $i] [lindex $points [expr {$i + 1}]]
  }
  return $out
}

# Returns {nets paths unresolved}
proc macro_guides {inset channel approach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  foreach name {met1 met2 met3 met4} {
    set layer($name) [$tech findLayer $name]
  }
  set macros [detour_macros $block]
  set stack [list $layer(met1) $layer(met2) $layer(met3) $layer(met4)]
  set fixed 0
  set paths 0
  set unresolved {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {![detour_guides_cross $net $macros $inset $dbu]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      set horizontal [list $layer(met3)]
      set vertical [list $layer(met4)]
      set corner [list $layer(met3) $layer(met4)]
    } else {
      set horizontal [list $layer(met3)]
      set vertical [list $layer(met2) $layer(met4)]
      set corner [list $layer(met2) $layer(met3) $layer(met4)]
    }
    # Driver first: an output pin of a cell, or an input port
    set root {}
    set others {}
    foreach iterm [$net getITerms] {
      if {$root eq {} && [$iterm isOutputSignal]} {
        set root $iterm
      } else {
        lappend others $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {$root eq {} && [$bterm getIoType] eq "INPUT"} {
        set root $bterm
      } else {
        lappend others $bterm
      }
    }
    if {$root eq {}} {
      set root [lindex $others 0]
      set others [lrange $others 1 end]
    }
    set root_points [macro_guide_term_points $root $dbu $approach]
    lassign $root_points xd yd
    set routes {}
    set missing 0
    foreach term $others {
      set term_points [macro_guide_term_points $term $dbu $approach]
      lassign $term_points xl yl
      if {![detour_piece_crosses $macros [expr {min($xd, $xl)}] [expr {min($yd, $yl)}] \
              [expr {max($xd, $xl)}] [expr {max($yd, $yl)}] 1.0]} {
        # The bounding box misses every macro: either L serves, the first one is taken.
        set corners [list $xl $yd]
      } else {
        set corners [detour_corners $macros $xd $yd $xl $yl $channel]
      }
      if {$corners eq {}} {
        set missing 1
        break
      }
      # From the root's pin through its approach point, if any, to the pin through its own
      set points [concat [lreverse_pairs $root_points] $corners $term_points]
      lappend routes $points
    }
    if {$missing} {
      lappend unresolved [$net getName]
      continue
    }
    $net clearGuides
    foreach points $routes {
      set count [expr {[llength $points] / 2}]
      for {set i 0} {$i < $count - 1} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 3}]] xa ya xb yb
        if {$ya == $yb} {
          macro_guide_box $net $horizontal $xa $ya $xb $yb $dbu
        } elseif {$xa == $xb} {
          macro_guide_box $net $vertical $xa $ya $xb $yb $dbu
        } else {
          error "macro_guides: piece ($xa, $ya) to ($xb, $yb) of [$net getName] is not straight"
        }
      }
      for {set i 1} {$i < $count - 1} {incr i} {
        lassign [lrange $points [expr {2 * $i}] [expr {2 * $i + 1}]] x y
        macro_guide_box $net $corner $x $y $x $y $dbu
      }
      lassign [lrange $points end-1 end] x y
      macro_guide_box $net $stack $x $y $x $y $dbu
      incr paths
    }
    macro_guide_box $net $stack $xd $yd $xd $yd $dbu
    incr fixed
  }
  return [list $fixed $paths $unresolved]
}

# Nets of any signal or clock type whose guides run more than inset um inside a macro
proc macro_guide_crossing_count {inset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros [detour_macros $block]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [detour_guides_cross $net $macros $inset $dbu]} {
      incr count
    }
  }
  return $count
}
