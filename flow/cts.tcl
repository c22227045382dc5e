# Clock trees: one tree below each root mux

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
source $root/flow/clock_arrivals.tcl
open_stage 3_4_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# Trees
# Non-default rules on the tree stop the later timing repair (ODB-0445), so the tree uses the default rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf $clock_root_buffer -buf_list $clock_buffers

report_stage 4_0_trees
write_db $results/4_0_trees.odb
