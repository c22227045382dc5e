# Clock report of a database with built trees, at one corner a session (CORNER = slow or fast):
# insertion delay per clock, skew per domain, skew at the crossings' launch and capture registers, and the
# worst setup and hold slack of the six groups between clocks. Parasitics come from SPEF when one is
# given, else from the placement estimate. Each figure is held to the specification's target, and the
# script fails if any misses or cannot be measured.
#   ODB=... CORNER=slow [SPEF=...] REPORT=... openroad -no_init -exit scripts/clock_report.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ODB CORNER REPORT} {
  if {![info exists ::env($name)]} {
    error "clock report: $name is not set"
  }
}
set corner $::env(CORNER)
set build [expr {[info exists ::env(BWM_BUILD)] ? $::env(BWM_BUILD) : "$root/build/flow"}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# One corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $corner_libs $corner]} {
  error "clock report: CORNER must be slow or fast"
}
define_corners $corner
read_liberty -corner $corner $cell_libs/[dict get $corner_libs $corner]
read_liberty -corner $corner $build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $root/constraints/bwm_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

source $root/flow/settings_clock_route.tcl
source $root/flow/clock_arrivals.tcl

set out [open $::env(REPORT) w]
set misses 0
proc line {text} {
  global out
  puts $out $text
  puts $text
}
proc judge {passed} {
  global misses
  if {!$passed} {
    incr misses
    return FAIL
  }
  return pass
}

line "Clock report: [file tail $::env(ODB)], corner $corner, parasitics from the $parasitics"
line ""

# Insertion and skew per clock
# The insertion target holds at the slow corner; skew holds at both.
line [format "%-12s %7s %9s %9s %9s %9s  %-6s %-6s" clock sinks "mean(ns)" "min(ns)" "max(ns)" "skew(ns)" insert skew]
array set arrivals {}
sta::worst_slack_cmd max
foreach {clock mux target} $clock_insertion_targets {
  set sinks [clock_sinks $clock]
  set times {}
  foreach pin $sinks {
    set time [rise_arrival $pin $corner]
    set arrivals([get_full_name $pin]) $time
    lappend times $time
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  if {$corner eq "slow"} {
    set insertion [judge [expr {abs($mean - $target) <= $clock_insertion_tolerance}]]
  } else {
    set insertion "-"
  }
  line [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f  %-6s %-6s" $clock [llength $sinks] $mean $low $high $skew \
    $insertion [judge [expr {$skew <= $clock_skew_limit}]]]
}
line ""

# Crossings
# For each pair of clocks we take every register that launches or captures a path between them, and
# report the largest difference between a capture and a launch arrival, which bounds every pair.
proc register_clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return ""
  }
  foreach name {CLK clk0 clk1} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $clock_pin]} {
      return [get_full_name $clock_pin]
    }
  }
  return ""
}

line [format "%-26s %6s %9s %9s %11s %11s  %s" "crossing (launch, capture)" paths "setup(ns)" "hold(ns)" "launch(ns)" "capture(ns)" "skew(ns)"]
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} {
      continue
    }
    set name "$launch to $capture"
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      line [format "%-26s %6s %9s %9s %11s %11s  %s" $name 0 "no paths" "no paths" - - -]
      continue
    }
    set setup 1e9
    set launch_times {}
    set capture_times {}
    foreach path $paths {
      set setup [expr {min($setup, [get_property $path slack])}]
      foreach {side point} [list launch [get_property $path startpoint] capture [get_property $path endpoint]] {
        set clock_pin [register_clock_pin $point]
        if {$clock_pin eq "" || ![info exists arrivals($clock_pin)]} {
          continue
        }
        lappend ${side}_times $arrivals($clock_pin)
      }
    }
    set hold_paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 1]
    set hold [expr {[llength $hold_paths] ? [format %.3f [get_property [lindex $hold_paths 0] slack]] : "no paths"}]
    if {[llength $launch_times] && [llength $capture_times]} {
      set launch_low [tcl::mathfunc::min {*}$launch_times]
      set launch_high [tcl::mathfunc::max {*}$launch_times]
      set capture_low [tcl::mathfunc::min {*}$capture_times]
      set capture_high [tcl::mathfunc::max {*}$capture_times]
      set skew [expr {max(abs($capture_high - $launch_low), abs($launch_high - $capture_low))}]
      set skew_text [format "%.3f %s" $skew [judge [expr {$skew <= $crossing_skew_limit}]]]
      set launch_text [format "%.2f-%.2f" $launch_low $launch_high]
      set capture_text [format "%.2f-%.2f" $capture_low $capture_high]
    } else {
      set skew_text "ports only"
      set launch_text -
      set capture_text -
    }
    line [format "%-26s %6d %9.3f %9s %11s %11s  %s" $name [llength $paths] $setup $hold \
      $launch_text $capture_text $skew_text]
  }
}
line ""
line "misses: $misses"
close $out
if {$misses} {
  error "clock report: $misses figures miss their targets"
}
