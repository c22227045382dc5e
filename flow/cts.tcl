# Clock trees: one tree below each root mux, built by the flow's own script

# The slow corner alone: with the fast one loaded too, the divided clocks' latency through the divider
# read 0.6 ns short of the slow corner's own figure.
set stage_corners {slow}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
source $root/flow/clock_arrivals.tcl
source $root/flow/clock_tree.tcl
open_stage 3_4_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Root muxes, the core one at the clock pin
foreach mux {u_clocks/u_core_mux u_clocks/u_half_mux u_clocks/u_quarter_mux} {
  [$block findInst $mux] swapMaster [[ord::get_db] findMaster $clock_mux_cell]
}
set core_mux [$block findInst u_clocks/u_core_mux]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set mux_x [$pin_box xMin]
set mux_y [[$block getCoreArea] yMin]
place_at $core_mux [list $mux_x $mux_y]

# Clock generation beside the core mux: the divider flops, the logic and registers of their next state
# and sync, and the divided muxes, so that the core mux drives a short net, the dividers see a sharp
# edge, and the divided trees start at the pin like the core tree. The group grows from the divider flops
# along the nets of data pins and of logic inside u_clocks, not along scan or reset nets.
set generation {}
foreach inst [$block getInsts] {
  if {[string match {u_clocks/divider*} [$inst getName]]} {
    lappend generation $inst
  }
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $generation {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 6 \
        || ([[$inst getMaster] isSequential] && [[$term getMTerm] getName] ni {D Q})} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[string match u_clocks/* $name] && ![string match u_clocks/u_*_rst_sync/* $name] \
          && [$other getInst] ni $generation} {
          lappend generation [$other getInst]
        }
      }
    }
  }
}
lappend generation [$block findInst u_clocks/u_half_mux] [$block findInst u_clocks/u_quarter_mux]
foreach inst $generation {
  if {[string match {u_clocks/divider*} [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $divider_cell]
  }
}
set offset 0
foreach inst $generation {
  incr offset 2000
  place_at $inst [list [expr {$mux_x + $offset}] [expr {$mux_y + 3000}]]
}

# The dividers drive their muxes directly: repair buffers between them go, and a divider's loads
# outside the group (a scan chain) go behind a buffer of their own.
set repeaters {}
set kept {}
foreach inst $generation {
  set repeater 0
  if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set repeater [expr {$driver ne "NULL" && [string match {u_clocks/divider*} [[$driver getInst] getName]]}]
  }
  if {$repeater} {
    lappend repeaters [$inst getName]
  } else {
    lappend kept $inst
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
set generation $kept
foreach inst $generation {
  if {![string match {u_clocks/divider*} [$inst getName]]} {
    continue
  }
  set far {}
  foreach term [[[$inst findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal] && [$term getInst] ni $generation} {
      lappend far [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  if {[llength $far]} {
    set name [string map {/ _ \\ {} [ _ ] _ $ _} [$inst getName]]_scan
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $far -buffer_name $name -net_name ${name}_net \
      -location [list [expr {[[$inst getBBox] xMax] / 1000.0 + 2}] [expr {[[$inst getBBox] yMin] / 1000.0}]]
  }
}
puts "clock generation: [llength $generation] cells beside the core mux, [llength $repeaters] repeaters removed"

# Trees
# The divider flops and the divided muxes' scan inputs stay on the core root, ahead of the tree.
foreach {clock mux} {clk_core u_clocks/u_core_mux clk_half u_clocks/u_half_mux clk_quarter u_clocks/u_quarter_mux} {
  set root_net [[$block findITerm $mux/X] getNet]
  build_tree $clock $root_net {u_clocks/divider* u_clocks/u_half_mux u_clocks/u_quarter_mux} $clock_tree_options
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach {clock mux target} $clock_insertion_targets {
  lassign [arrival_summary $clock slow] sinks mean low high
  puts [format "tree: %-12s %6d sinks, mean %.3f ns, range %.3f to %.3f ns (slow corner, before root delay)" \
    $clock $sinks $mean $low $high]
}

report_stage 4_0_trees
write_db $results/4_0_trees.odb
