# Repair after global placement and stitching: slew, capacitance and fanout, then setup timing

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

repair_design -match_cell_footprint -verbose
report_stage 3_3_repair_design

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
report_stage 3_3_repair_timing
write_db $results/3_3_repair.odb
