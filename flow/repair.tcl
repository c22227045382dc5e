# Repair after global placement: port buffers, slew, capacitance and fanout, then setup timing

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_2_stitch.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out inputs under case analysis; scan_en switches in scan shift, so it gets its
# buffer by hand. test_mode is constant in every mode.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set scan_enable [[ord::get_db_block] findBTerm scan_en]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$scan_enable getNet] getName] \
  -buffer_name input_scan_en -net_name scan_en_buffered

repair_design -match_cell_footprint
report_stage 3_3_repair_design

repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint
report_stage 3_3_repair_timing
write_db $results/3_3_repair.odb
