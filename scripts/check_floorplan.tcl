# Floorplan and scan check: holds a placed database and the flow's settings to the specification's
# outline, macro, pin, layer and scan targets. Run in openroad:
#   PLACED=<odb> FLOORPLAN=<odb> openroad -no_init -exit scripts/check_floorplan.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# Targets of the specification
set target_utilization 0.44
set target_aspect 1.6
set target_channel 60.0
set target_chains {clk_core 6 clk_half 1 clk_quarter 1}
set target_sides {
  top    {tdm_in_* tdm_out_* cred_count*}
  left   {enq_* rel_*}
  bottom {s_axi_* clk_core scan_clk div_sync rst_* test_mode scan_en scan_in* scan_out*}
}
regexp -line {^top_layer\s*=\s*"(\S+)"} [exec cat $root/signoff/bwm.limits.toml] -> target_top_layer

set passed 0
set failed 0
set skipped 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS  $name: $detail"
    incr passed
  } else {
    puts "FAIL  $name: $detail"
    incr failed
  }
}

proc skip {name detail} {
  global skipped
  puts "SKIP  $name: $detail"
  incr skipped
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Settings against the targets
result settings/utilization [expr {abs($start_utilization - $target_utilization) < 1e-6}] "flow starts at $start_utilization"
result settings/aspect [expr {abs($die_aspect - $target_aspect) < 1e-6}] "flow aspect $die_aspect"
result settings/channel [expr {$macro_channel >= $target_channel}] "flow channel $macro_channel um"
result settings/pins [expr {$pin_sides eq $target_sides}] "flow pin sides as planned"
set top_signal [lindex [split $signal_layers -] end]
result settings/layers [expr {$top_signal eq $target_top_layer}] "signals up to $top_signal, limit $target_top_layer"
result settings/chains [expr {$scan_chains eq $target_chains}] "flow chains $scan_chains"

# Starting utilization, from the floorplan before scan and repair
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan getCoreArea]
set start [expr {$area / ([$core dx] * double([$core dy]))}]
result outline/start_utilization [expr {abs($start - $target_utilization) < 0.005}] [format "%.2f%% of the core" [expr {100 * $start}]]

# Placed design
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result outline/aspect [expr {abs($aspect - $target_aspect) < 0.005 * $target_aspect}] [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]
result outline/core [expr {[$die xMin] <= [$core xMin] && [$core xMax] <= [$die xMax] && [$die yMin] <= [$core yMin] && [$core yMax] <= [$die yMax]}] "core inside the die"

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set placed [expr {$area / ([$core dx] * double([$core dy]))}]
puts [format "INFO  outline/placed_utilization: %.2f%% of the core, taps and buffers included, filler left out" [expr {100 * $placed}]]

# Macros
set planned [concat {*}$crossbar_rows $descriptor_row]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set names [lmap inst $macros {$inst getName}]
result macros/set [expr {[lsort $names] eq [lsort $planned]}] "[llength $macros] macros: [lsort $names]"

set grid [expr {round($manufacturing_grid * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  result macros/$name/orientation [expr {[$inst getOrient] eq $macro_orientation}] "[$inst getOrient], planned $macro_orientation"
  result macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  result macros/$name/grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] [format "origin %.3f %.3f um" [um [$box xMin]] [um [$box yMin]]]

  # Channels to the core edge
  set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                  [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set least [um [tcl::mathfunc::min {*}$edges]]
  result macros/$name/core_channel [expr {$least >= $target_channel - 1e-3}] [format "%.2f um to the nearest core edge" $least]
}

# Channels between macros: every pair is apart by the channel in x or in y.
set narrowest 1e9
set pair ""
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
    set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
    set gap [um [expr {max($gap_x, $gap_y)}]]
    if {$gap < $narrowest} {
      set narrowest $gap
      set pair "[$a getName] and [$b getName]"
    }
  }
}
result macros/channels [expr {$narrowest >= $target_channel - 1e-3}] [format "narrowest %.2f um, between %s" $narrowest $pair]

# Arrangement: the crossbar array in the north-east below the north strip, the descriptor pair in the south-west.
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ok 1
foreach name [concat {*}$crossbar_rows] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] <= $center_x || [$box yMax] <= $center_y} {
    set ok 0
  }
}
set strip [expr {[um [$core yMax]] - [um [[[$block findInst [lindex $crossbar_rows 0 0]] getBBox] yMax]]}]
result macros/crossbar_north_east [expr {$ok && $strip >= $north_strip - 6.9}] [format "north strip %.2f um" $strip]
set ok 1
foreach name $descriptor_row {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] >= $center_x || [$box yMin] >= $center_y} {
    set ok 0
  }
}
result macros/descriptor_south_west $ok "[join $descriptor_row {, }]"

# Keep-outs: a soft blockage fills each channel inside the two macro groups, and no cell sits in a macro's halo.
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
set planned_channels [expr {2 * ([llength [lindex $crossbar_rows 0]] - 1) + [llength [lindex $crossbar_rows 0]] + [llength $descriptor_row] - 1}]
result keepouts/channels [expr {$channels == $planned_channels}] "$channels soft blockages, planned $planned_channels"

# Rows stop short of every macro's halo, so that no cell can be legalized against its pins.
set halo [expr {round(2.0 * $dbu)}]
set crowded 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      incr crowded
    }
  }
}
result keepouts/halo [expr {$crowded == 0}] "$crowded rows within 2 um of a macro"

# Pins: every port on its planned edge and on a signal layer
set misplaced {}
set high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $target_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on [dict create top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
                          left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
      if {$side eq "" || ![dict get $on $side]} {
        lappend misplaced $name
      }
      if {$layer ni {met1 met2 met3 met4}} {
        lappend high "$name on $layer"
      }
    }
  }
}
result pins/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
result pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result pins/layers [expr {[llength $high] == 0}] "[llength $high] pins above $target_top_layer [lrange $high 0 4]"

# Routing layers: the limit that the flow left on the database for the router
set limit_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [[[$block getTech] findRoutingLayer $max_level] getName] : "none set"}]
result layers/signal [expr {$max_level > 0 && $max_level <= $limit_level}] "database routes signals up to $max_layer, limit $target_top_layer"

# Scan: every flop is a scan flop, and once stitched, the chains are whole, one clock each, and balanced.
proc clock_root {iterm} {
  # Follow a clock pin back through buffers, inverters and clock gates to the clock mux that drives it.
  # Clock nets reach thousands of flops before the tree is built, so each net's answer is kept.
  global roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set root ""
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set inst [$candidate getInst]
    switch -- [$inst getName] {
      u_clocks/u_core_mux {set root clk_core}
      u_clocks/u_half_mux {set root clk_half}
      u_clocks/u_quarter_mux {set root clk_quarter}
      default {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set root [clock_root $input]
          }
        }
      }
    }
  }
  dict set roots $net $root
  return $root
}
set roots {}

# Buffers and the delay cells of hold repair pass a chain on from A to X.
proc passes_chain {master} {
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]
}

# The scan input that a net feeds, directly or through buffers; empty if none.
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [passes_chain [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Whether a net reaches the named port, directly or through buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [passes_chain [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(df|edf)} $master]} {
    lappend flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__(df|edf|dl[rx])} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
result scan/flops [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain ones [lrange $plain 0 3]"

# Every scan enable comes from scan_en, directly or through buffers.
proc from_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} $master]} {
      return [from_port [[$inst findITerm A] getNet] $port]
    }
  }
  return 0
}
set enabled 0
set checked {}
foreach inst $flops {
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {![dict exists $checked $net]} {
    dict set checked $net [from_port $net scan_en]
  }
  incr enabled [dict get $checked $net]
}
result scan/enable [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] scan enables from scan_en"

set stitched 1
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]} {
        set stitched 0
      }
    }
  }
}
if {!$stitched} {
  skip scan/chains "scan_out is still tied low, so the chains are not stitched yet"
} else {
  # Walk each chain from its scan_in port through SCD and Q, across any buffers and hold delay cells that
  # repair put between.
  set chains {}
  set ends {}
  foreach k {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set chain {}
    while {$net ne "NULL" && [llength $chain] <= [llength $flops]} {
      set next [next_scan_input $net]
      if {$next eq ""} {
        break
      }
      lappend chain [$next getInst]
      set net [[[$next getInst] findITerm Q] getNet]
    }
    dict set chains $k $chain
    dict set ends $k [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$k\]"]}]
  }
  set counted 0
  set domains {}
  foreach k [dict keys $chains] {
    set clocks {}
    foreach inst [dict get $chains $k] {
      dict set clocks [clock_root [$inst findITerm CLK]] 1
      incr counted
    }
    set clocks [dict keys $clocks]
    result scan/chain$k/one_clock [expr {[llength $clocks] == 1}] "[llength [dict get $chains $k]] flops on $clocks"
    result scan/chain$k/scan_out [dict get $ends $k] "chain ends on scan_out\[$k\]"
    set last [lindex [dict get $chains $k] end]
    result scan/chain$k/last_flop [expr {$last ne "" && ![string match */first_stage* [$last getName]]}] \
      "ends on [expr {$last eq "" ? "nothing" : [$last getName]}], not on a synchronizer's first stage"
    dict lappend domains [lindex $clocks 0] [llength [dict get $chains $k]]
  }
  result scan/chains/all_flops [expr {$counted == [llength $flops]}] "$counted of [llength $flops] scan flops on a chain"
  dict for {clock count} $target_chains {
    set lengths [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
    set balanced [expr {[llength $lengths] == $count && [tcl::mathfunc::max {*}$lengths 0] - [tcl::mathfunc::min {*}$lengths] <= 1}]
    result scan/chains/$clock $balanced "lengths $lengths, planned $count chains"
  }
}

puts "$passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
  exit 1
}
