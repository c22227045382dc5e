# ECO on the routed database: repair on extracted parasitics, with incremental global and detailed routing
#
# Two sessions, one corner each (ECO_CORNER), since with both corners loaded a divided clock takes the slow
# corner's latency up to its divider at the fast corner too:
#   slow: 5_2_route.odb -> 5_3_eco_setup.odb, detours round the SRAMs (flow/macro_detour.tcl), slew and
#         capacitance (repair_design), then setup (repair_timing)
#   fast: 5_3_eco_setup.odb -> 5_4_eco_hold.odb, hold (repair_timing -hold)
# Each session extracts the routed wires, repairs on those parasitics, legalizes only the cells that the repair
# added or resized (the rest stay LOCKED), routes the changed nets again globally (global_route
# -start_incremental before the edits and -end_incremental after them), and routes the whole block again in
# detail on those guides, since the detailed router cannot route only the changed nets. The slack before and after, each on an extraction of the database it stands for, goes into
# the stage's reports (report_stage).

if {![info exists ::env(ECO_CORNER)] || $::env(ECO_CORNER) ni {slow fast}} {
  error "eco: ECO_CORNER must be slow or fast"
}
set eco_corner $::env(ECO_CORNER)
set stage_corners [list $eco_corner]
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
source $root/flow/settings_route.tcl
source $root/flow/macro_detour.tcl
set ::clock_tree_built 1

set eco_input [dict get {slow 5_2_route.odb fast 5_3_eco_setup.odb} $eco_corner]
set eco_output [dict get {slow 5_3_eco_setup fast 5_4_eco_hold} $eco_corner]
open_stage $eco_input
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

if {![grt::have_routes]} {
  error "eco: $eco_input holds no global routes"
}

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc eco_extract {tag} {
  global platform results eco_output
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${eco_output}_$tag.spef
  read_spef $results/${eco_output}_$tag.spef
}

eco_extract before
report_stage ${eco_output}_before

set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Antennas (eco_antenna_diodes in settings_route.tcl)
# Diodes go in on the routed wires, since this stage routes the whole block again anyway. The repair
# legalizes its diodes among the placed cells. No cell is LOCKED here: with the unchanged cells LOCKED
# during this legalization, the one after the repair below left 92 overlaps of resized cells.
if {$eco_corner eq "slow" && $eco_antenna_diodes} {
  set antenna_nets [check_antennas]
  set diodes [repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only]
  puts "eco: $antenna_nets nets over the antenna ratio on the routed wires, $diodes diodes"
}

global_route -start_incremental

if {$eco_corner eq "slow"} {
  # Connections that the global route takes across an SRAM go round it through buffers first.
  lassign [macro_detours $detour_buffer $detour_channel $detour_inset] nets connections buffers unresolved
  puts "eco: $nets nets across SRAMs, $connections connections round them with $buffers buffers"
  foreach item $unresolved {
    puts "eco: no detour for $item"
  }
  # The router's detours load nets that placement never saw: repair their slew and capacitance first.
  repair_design -match_cell_footprint
  # Buffer removal stays off, since it would take the detours out again.
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal -max_passes 10 \
    -repair_tns 100
  # The repair's own buffers on long nets follow straight lines, which may cross an SRAM.
  lassign [macro_detours $detour_buffer $detour_channel $detour_inset] nets connections buffers unresolved
  puts "eco: after repair, $nets new nets across SRAMs, $connections connections round them with $buffers buffers"
} else {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -max_passes 10
}

# Only new and resized cells move in legalization
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: $added cells added, $resized resized"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# -allow_congestion: only the nets that the repair changed are routed again globally (see grt.tcl)
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${eco_output}_congestion.rpt

# The detailed router lays every net that has guides again, in a fresh session and in the route stage's
# own one alike, over the wires that are already there (the trial on h8's route, and the probe
# scripts/drt_rerun_probe.tcl), and it drops the wires of nets whose guides are taken away. So every signal
# and clock net loses its wires here, after the global route, and the router routes the repaired netlist
# whole on the global route's guides, updated for the nets that the repair changed.
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "eco: wires taken off $unwired nets"

# Guides round the SRAMs, as in the route stage
lassign [macro_guides $guide_inset $detour_channel $guide_approach] nets paths unresolved
puts "eco: new guides for $nets nets, $paths paths round the SRAMs"
foreach name $unresolved {
  puts "eco: no path round the SRAMs for $name"
}
puts "eco: [macro_guide_crossing_count $guide_inset] nets with guides over $guide_inset um inside an SRAM"

detailed_route -output_drc $reports/${eco_output}_drc.rpt -droute_end_iter $route_iterations \
  -drc_report_iter_step 5 -verbose 1
global_connect
check_antennas -report_file $reports/${eco_output}_antennas.rpt

# The database is written before the extraction, which rewrites each net's wire and drops the router's
# patch rectangles: on ORFS's gcd example 17 of 17 went, and run e1's final DEF kept none of the 12,035
# that r10's route had, which left 4,738 met3 min-area markers in sign-off's routing check.
write_db $results/$eco_output.odb
eco_extract after
report_stage ${eco_output}_after
