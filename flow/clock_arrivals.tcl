# Clock arrival at the tree's sinks, shared by the clock tree stage and the clock report

# Sinks of a clock: register clock pins and SRAM clock pins of that clock's domain. The divider flops are
# part of the clock generation and are left out, and clock gates are no registers.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match u_clocks/divider* [get_full_name $pin]]} {
      continue
    }
    if {[pin_clock $pin] eq $clock} {
      lappend sinks $pin
    }
  }
  foreach macro [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    foreach pin [get_pins -of_objects $macro -filter "lib_pin_name =~ clk*"] {
      if {[pin_clock $pin] eq $clock} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Rising arrival at a pin for one corner, midway between the early and late figures, in ns; with a clock
# named, only that clock's arrivals count.
proc rise_arrival {pin corner {clock ""}} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} {
        continue
      }
      if {$path_corner ne $corner || ($clock ne "" && $path_clock ne $clock)} {
        continue
      }
      set edge [[sta::find_clock $path_clock] time rise]
      lappend times [expr {[$path arrival] - $edge}]
    }
    $paths finish
  }
  if {![llength $times]} {
    error "clock arrival: no propagated clock arrival at [get_full_name $pin] ($corner)"
  }
  set mid [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  return [sta::time_sta_ui $mid]
}

# {count mean min max} of a clock's sink arrivals at one corner
proc arrival_summary {clock corner {sinks {}}} {
  if {![llength $sinks]} {
    set sinks [clock_sinks $clock]
  }
  if {![llength $sinks]} {
    error "clock arrival: $clock has no sinks"
  }
  # Arrivals are searched only on demand, so a slack query brings them up to date first.
  sta::worst_slack_cmd max
  set total 0.0
  set low 1e9
  set high -1e9
  foreach pin $sinks {
    set time [rise_arrival $pin $corner $clock]
    set total [expr {$total + $time}]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list [llength $sinks] [expr {$total / [llength $sinks]}] $low $high]
}
