# Hold repair on the built trees, at the fast corner alone

set stage_corners {fast}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
set ::clock_tree_built 1
open_stage 4_2_cts_repair.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage 4_3_before_hold

# Setup is not loaded in this session, so hold buffers go in with a margin no larger than sign-off
# needs, and the next stage repairs setup again at the slow corner.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_3_cts_hold
write_db $results/4_3_cts_hold.odb
