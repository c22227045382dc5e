# Divider tap and root delay, to the insertion targets of the specification

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/settings_clock_route.tcl
source $root/flow/clock_arrivals.tcl
open_stage 4_0_trees.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Divider tap
# The dividers take the core clock at the root mux's output, ahead of the core tree, so that their
# clock-to-output and the divided clocks' own muxes fit in the divided clocks' larger insertion budget.
set core_root [[$block findITerm u_clocks/u_core_mux/X] getNet]
set dividers 0
foreach inst [$block getInsts] {
  if {[string match {u_clocks/divider*} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_root
    incr dividers
  }
}
if {$dividers != 2} {
  error "divider tap: found $dividers divider flops, not 2"
}

# Root delay
# Each clock gets a chain of delay cells between its root mux and its tree, until the mean insertion at
# the slow corner lies within 0.1 ns of its target. Coarse cells first, then one fine cell at most.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mux_location {mux} {
  set box [[[ord::get_db_block] findInst $mux] getBBox]
  return [list [expr {[$box xMax] / 1000.0 + 5.0}] [expr {[$box yMin] / 1000.0}]]
}

proc tree_inputs {mux} {
  set loads {}
  foreach term [[[[ord::get_db_block] findITerm $mux/X] getNet] getITerms] {
    if {[$term isInputSignal] || [$term isClocked]} {
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      if {![string match u_clocks/divider* $name]} {
        lappend loads $name
      }
    }
  }
  return $loads
}

foreach {clock mux target} $clock_insertion_targets {
  set count 0
  while {1} {
    lassign [arrival_summary $clock slow] sinks mean low high
    puts [format "root delay: %-12s %2d cells, mean %.3f ns, range %.3f to %.3f ns, target %.2f ns" \
      $clock $count $mean $low $high $target]
    set short [expr {$target - $mean}]
    if {$short < 0.1} {
      break
    }
    if {$count >= $clock_delay_cells_max} {
      error "root delay: $clock still $short ns short of its insertion target after $count cells"
    }
    set cell [expr {$short > $clock_delay_fine_above ? $clock_delay_cell : $clock_delay_fine_cell}]
    set buffer_name [string map {/ _} "${clock}_root_delay_$count"]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [tree_inputs $mux]] \
      -location [mux_location $mux] -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr count
    estimate_parasitics -placement
  }
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach {clock mux target} $clock_insertion_targets {
  lassign [arrival_summary $clock slow] sinks mean low high
  puts [format "insertion: %-12s %6d sinks, mean %.3f ns, range %.3f to %.3f ns (slow corner, target %.2f ns)" \
    $clock $sinks $mean $low $high $target]
}

report_stage 4_1_cts
write_db $results/4_1_cts.odb
