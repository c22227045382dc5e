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

# Root mux at the clock pin
set core_mux [$block findInst u_clocks/u_core_mux]
$core_mux swapMaster [[ord::get_db] findMaster $clock_core_mux_cell]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
place_at $core_mux [list [$pin_box xMin] [[$block getCoreArea] yMin]]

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
