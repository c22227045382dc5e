# Detailed routing on met1 to met4

set stage_corners {slow}
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
source $root/flow/settings_route.tcl
source $root/flow/macro_detour.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {![grt::have_routes]} {
  error "route: the database holds no global routes"
}

# Guides round the SRAMs (flow/macro_detour.tcl) for the nets that the global route still takes inside one
puts "route: [macro_guide_crossing_count $guide_inset] nets with guides over $guide_inset um inside an SRAM"
lassign [macro_guides $guide_inset $detour_channel $guide_approach] nets paths unresolved
puts "route: new guides for $nets nets, $paths paths round the SRAMs"
foreach name $unresolved {
  puts "route: no path round the SRAMs for $name"
}
puts "route: [macro_guide_crossing_count $guide_inset] nets with guides over $guide_inset um inside an SRAM after"

# The router stops after route_iterations; what is left stands in the DRC report and in sign-off's
# routing check.
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $results/5_2_maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 5 -verbose 1
write_db $results/5_2_route_first.odb

# Antenna repair costs another detailed route. It runs once, and only on a route with few violations
# left, since on a crowded one the second route would cost as long as the first and clear little. The
# router's report lists at most 10,000 violations of each type, so its count is a lower bound.
proc drc_count {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [drc_count $reports/5_2_route_drc.rpt]
puts "route: $violations violations listed in the DRC report"
set antenna_nets [check_antennas -report_file $reports/5_2_antennas_first.rpt]
# The antenna round's route stands only if it leaves no more violations than the first. On run r12g's
# route (41 violations) its diodes (about 15,300 in five passes) and 1,800 jumpers took the second route
# to 218,738 violations at iteration 0 and 15,312 after iteration 7, and it was stopped in the ninth.
if {$antenna_nets > 0 && $violations <= $antenna_route_violations} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $reports/5_2_route_drc_antenna.rpt \
    -droute_end_iter $route_iterations -verbose 1
  set after [drc_count $reports/5_2_route_drc_antenna.rpt]
  puts "route: $after violations listed after the antenna round"
  if {$after <= $violations} {
    file copy -force $reports/5_2_route_drc_antenna.rpt $reports/5_2_route_drc.rpt
    check_antennas -report_file $reports/5_2_antennas.rpt
    write_db $results/5_2_route.odb
  } else {
    puts "route: the first route stands, with $antenna_nets nets over the antenna ratio"
    file copy -force $reports/5_2_antennas_first.rpt $reports/5_2_antennas.rpt
    file copy -force $results/5_2_route_first.odb $results/5_2_route.odb
  }
} else {
  file copy -force $reports/5_2_antennas_first.rpt $reports/5_2_antennas.rpt
  write_db $results/5_2_route.odb
}
