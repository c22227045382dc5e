# Detailed placement and the placed design's reports

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_repair.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 beside some cells breaks npc.2 in the layout, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_4_placed
write_db $results/3_4_placed.odb
