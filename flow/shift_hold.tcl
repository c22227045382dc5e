# Hold repair in shift mode, at the slow and fast corners

# The shift constraints give each input port 0 ns of hold from the mean scan_clk arrival at the registers,
# far less than the functional budgets that the hold stage repairs to, so input paths into late leaves
# stay short in shift mode (m1route: cred_count into the port shapers, -0.622 ns at ss, 27 endpoints).
# Shift mode has no divided clock, so both corners can be loaded in one session.
set stage_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
set ::clock_tree_built 1
open_stage 4_3_cts_hold.odb shift
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage 4_4_before_shift_hold

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_4_shift_hold
write_db $results/4_4_shift_hold.odb
