# Clock report of a database with built trees, at one corner a session
#   ODB=... CORNER=ss|ff SPEF=FILE|placement REPORT=... openroad -no_init -exit scripts/clock_report.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {ODB CORNER SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
if {![file isfile $::env(ODB)]} {
  error "clock report: database $::env(ODB) is not a file"
}
if {$::env(SPEF) ne "placement" && ![file isfile $::env(SPEF)]} {
  error "clock report: SPEF $::env(SPEF) is not a file"
}
set build [expr {[info exists ::env(BWM_BUILD)] ? $::env(BWM_BUILD) : "$root/build/flow"}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# One corner
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  error "clock report: CORNER must be ss or ff"
}
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
read_liberty -corner $corner $build/lib/${sram_master}_TT_1p8V_25C.lib
read_db $::env(ODB)

# Parasitics, then the constraints as sign-off reads them
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(SPEF) eq "placement"} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
}
set ::clock_tree_built 1
read_sdc $root/constraints/bwm_func.sdc
set_propagated_clock [all_clocks]

# Every net with a load must carry the SPEF's parasitics, so that a SPEF of another database fails here.
# Unused SRAM outputs, tie cells and unread inputs drive nothing and have none.
if {$::env(SPEF) ne "placement"} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set said [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $said -> count]} {
    error "clock report: no parasitic annotation report"
  }
  set unannotated 0
  foreach name [lrange [split [string trim $said] \n] 1 end] {
    set name [string trim $name]
    if {[regexp {^Found} $name] || $name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports $name]
    }
    set loads [get_fanout -from $driver -levels 1 -flat]
    if {[llength $loads] > 1} {
      incr unannotated
    }
    if {$unannotated > 100} {
      break
    }
  }
  if {$unannotated} {
    error "clock report: [file tail $::env(SPEF)] leaves $unannotated or more loaded nets without parasitics"
  }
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

# Trees
# Without a tree the root mux of a clock drives its registers itself.
foreach {clock mux target} $clock_insertion_targets {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} {
    error "clock report: $clock reaches no register"
  }
  set root_loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $mux/X]]] {
    dict set root_loads [get_full_name $pin] 1
  }
  set on_root 0
  foreach pin $sinks {
    if {[dict exists $root_loads [get_full_name $pin]]} {
      incr on_root
    }
  }
  if {$on_root} {
    error "clock report: no clock tree, $on_root registers of $clock hang on its root mux $mux"
  }
}

set kit_corner [string map {sky130_fd_sc_hd__ {} .lib {}} [dict get $corner_libs $corner]]
line "Clock report: [file tail $::env(ODB)], corner $kit_corner, parasitics from the $parasitics,\
  constraints bwm_func.sdc"
line "The SRAM has a typical view only, which stands in at both corners: a path that starts or ends at one\
  of its pins is marked (SRAM) and its slack is an estimate."
line ""

# Insertion and skew per clock
# Insertion counts from the clk_core pin to each register or SRAM clock pin; the divider flops are part of
# the clock generation and left out. The insertion target holds at ss; skew holds at both corners.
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
  if {$corner eq "ss"} {
    set insertion [judge [expr {abs($mean - $target) <= $clock_insertion_tolerance}]]
  } else {
    set insertion "-"
  }
  line [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f  %-6s %-6s" $clock [llength $sinks] $mean $low $high $skew \
    $insertion [judge [expr {$skew <= $clock_skew_limit}]]]
}
line ""

# Paths between clocks
# Each group is every path from registers or ports of one clock to those of another, with one path per
# endpoint. A group without a path says so. The endpoints of its setup paths are kept for the crossing
# skew below, by name, since the next search frees the paths.
proc group_paths {launch capture side} {
  return [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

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

line [format "%-26s %-5s %9s %9s  %s" "group (launch to capture)" check endpoints "worst(ns)" "worst path"]
set crossings {}
foreach launch {clk_core clk_half clk_quarter} {
  foreach capture {clk_core clk_half clk_quarter} {
    if {$launch eq $capture} {
      continue
    }
    foreach {check side} {setup max hold min} {
      set paths [group_paths $launch $capture $side]
      set endpoints {}
      set worst ""
      foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
        lappend endpoints [get_full_name [get_property $path endpoint]]
      }
      if {$side eq "max"} {
        dict set crossings "$launch to $capture" $endpoints
      }
      if {$worst eq ""} {
        line [format "%-26s %-5s %9d %9s  %s" "$launch to $capture" $check 0 - "no paths"]
        continue
      }
      set ends [list [get_property $worst startpoint] [get_property $worst endpoint]]
      set mark ""
      foreach point $ends {
        if {![catch {get_cells -of_objects $point} cell] && [llength $cell]
            && [get_property $cell ref_name] eq $sram_master} {
          set mark " (SRAM)"
        }
      }
      line [format "%-26s %-5s %9d %9.3f  %s to %s%s" "$launch to $capture" $check [llength $paths] \
        [get_property $worst slack] [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends 1]] $mark]
    }
  }
}
line ""

# Skew at the crossings
# The capture registers of a group are the endpoints of its setup paths, and its launch registers are
# every register start point in the fan-in of those endpoints that the launch clock clocks, whether or
# not it starts an endpoint's worst path. The skew judged is the largest difference between a capture
# and a launch arrival of the group, which bounds every pair. Beside it stands the largest difference
# within a pair joined by a path, with that pair.
proc clock_pin_of {point} {
  if {![info exists ::clock_pin_cache($point)]} {
    set ::clock_pin_cache($point) [register_clock_pin [get_pins $point]]
  }
  return $::clock_pin_cache($point)
}

line [format "%-26s %9s %9s %11s %11s %9s  %-4s  %8s  %s" "crossing (launch, capture)" launches captures \
  "launch(ns)" "capture(ns)" "skew(ns)" "" "pair(ns)" "worst joined pair (launch, capture)"]
dict for {name endpoints} $crossings {
  set launch [lindex $name 0]
  if {![llength $endpoints]} {
    line [format "%-26s %9d %9d %11s %11s %9s" $name 0 0 - - "no paths"]
    continue
  }
  set launch_pins {}
  set capture_pins {}
  set skew -1.0
  set worst_pair {}
  foreach endpoint $endpoints {
    set capture_pin [clock_pin_of $endpoint]
    if {$capture_pin eq "" || ![info exists arrivals($capture_pin)]} {
      continue
    }
    set capture_time $arrivals($capture_pin)
    dict set capture_pins $capture_pin $capture_time
    foreach start [get_fanin -to [get_pins $endpoint] -startpoints_only -flat] {
      set launch_pin [clock_pin_of [get_full_name $start]]
      if {$launch_pin eq "" || ![info exists arrivals($launch_pin)]
          || [pin_clock [get_pins $launch_pin]] ne $launch} {
        continue
      }
      dict set launch_pins $launch_pin $arrivals($launch_pin)
      set pair_skew [expr {abs($capture_time - $arrivals($launch_pin))}]
      if {$pair_skew > $skew} {
        set skew $pair_skew
        set worst_pair [list $launch_pin $capture_pin]
      }
    }
  }
  if {![dict size $launch_pins] || ![dict size $capture_pins]} {
    line [format "%-26s %9d %9d %11s %11s %9s" $name [dict size $launch_pins] [dict size $capture_pins] - - \
      "ports only"]
    continue
  }
  set launch_low [tcl::mathfunc::min {*}[dict values $launch_pins]]
  set launch_high [tcl::mathfunc::max {*}[dict values $launch_pins]]
  set capture_low [tcl::mathfunc::min {*}[dict values $capture_pins]]
  set capture_high [tcl::mathfunc::max {*}[dict values $capture_pins]]
  set bound [expr {max(abs($capture_high - $launch_low), abs($launch_high - $capture_low))}]
  line [format "%-26s %9d %9d %11s %11s %9.3f  %-4s  %8.3f  %s, %s" $name [dict size $launch_pins] \
    [dict size $capture_pins] [format "%.2f-%.2f" $launch_low $launch_high] \
    [format "%.2f-%.2f" $capture_low $capture_high] $bound [judge [expr {$bound <= $crossing_skew_limit}]] \
    $skew [lindex $worst_pair 0] [lindex $worst_pair 1]]
}
line ""
line "misses: $misses"
close $out
if {$misses} {
  error "clock report: $misses figures miss their targets"
}
