# Setup repair on the built trees, at the slow corner alone, with port budgets from the mean clock arrival

set stage_corners {slow}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl

# The constraints are read again with the tree built, so that at_mean_arrival gives each port its
# register nearest the mean clock arrival as reference pin.
set ::clock_tree_built 1
open_stage 4_1_cts.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage 4_2_before_repair

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_cts_repair
write_db $results/4_2_cts_repair.odb
