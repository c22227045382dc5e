# Global placement, with the pins placed again once the cells have found their places

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_4_pdn.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
global_placement -density $place_density -routability_driven

estimate_parasitics -placement
report_stage 3_1_global
write_db $results/3_1_global.odb
