# Filler cells, supplies, and the final database, DEF and netlist

set stage_corners {slow}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
set ::clock_tree_built 1
open_stage 5_3_eco_setup.odb
set_propagated_clock [all_clocks]

# Names
# A backslash before a plain character (u_clocks_divider\_0\_ from an escaped bus index) stops SPEF
# readers, so such names lose the backslash. Databases built before cts.tcl dropped it still carry them.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[regsub -all {\\([^][])} $name {\1} plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "final: $renamed names without a stray backslash"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Setup timing on extracted parasitics, for the run record; hold at the fast corner comes from the clock
# report, one corner a session, and sign-off extracts again on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_stage 6_final
