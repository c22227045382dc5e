# Global placement, with the pins placed again once the cells have rough places

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_4_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins follow the first, quadratic placement of the cells.
global_placement -skip_io -skip_nesterov_place -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# Port buffers
# buffer_ports leaves out inputs under case analysis. scan_en switches in scan shift, so it gets its
# buffer by hand; test_mode is constant in every mode.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set scan_enable [[ord::get_db_block] findBTerm scan_en]
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$scan_enable getNet] getName] \
  -buffer_name input_scan_en -net_name scan_en_buffered

global_placement -density $place_density

estimate_parasitics -placement
write_db $results/3_1_global.odb
report_stage 3_1_global
