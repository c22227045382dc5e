# Scan stitching by location: eight chains, each within one clock domain, balanced in length

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_1_global.odb
set block [ord::get_db_block]

# Clock domain of a net: we follow it back through buffers and clock gates to a clock mux. Clock nets
# reach thousands of flops before the tree is built, so each net's answer is kept.
proc clock_domain {net} {
  global domain_of
  if {[dict exists $domain_of $net]} {
    return [dict get $domain_of $net]
  }
  set domain ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    switch -- [$driver getName] {
      u_clocks/u_core_mux {set domain clk_core}
      u_clocks/u_half_mux {set domain clk_half}
      u_clocks/u_quarter_mux {set domain clk_quarter}
      default {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set domain [clock_domain [$input getNet]]
          }
        }
      }
    }
  }
  dict set domain_of $net $domain
  return $domain
}
set domain_of {}

# Flops of each domain in a serpentine order: bands 30 um high, left to right and back. On run b8's
# placement one serpentine through all 13,592 scan flops is shortest with bands of 27 to 33 um (298 mm
# from flop to flop, against 482 mm with bands of 100 um).
set band [expr {30 * [$block getDbUnitsPerMicron]}]
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "stitch: no clock mux found behind [$inst getName]"
  }
  dict lappend domains $domain [list $row $key $inst]
}

set chain 0
foreach {clock count} $scan_chains {
  set flops [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {lindex $item 2}]
  set total [llength $flops]
  puts "stitch: $total flops on $clock in $count chains"

  # Split into chains whose lengths differ by one at most.
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # A chain must not end on the first stage of a synchronizer, which would put scan_out behind a
    # metastable flop; such a flop moves to the front of its chain.
    set last [lindex $members end]
    if {[string match */first_stage* [$last getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 $last]
    }

    # scan_in to the first scan input, each flop's output to the next one's scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set net [[$inst findITerm Q] getNet]
    }

    # The last output replaces the tie that held scan_out low.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
    puts "stitch: chain $chain on $clock, [llength $members] flops"
    incr chain
  }
}

# Port buffers
# The placement stage buffered every port before the chains existed, so each scan port gets its own
# buffer beside its pin: the chain's first scan input and the last flop's output are not driven from or
# onto the port wire directly. The repair and detail stages size and legalize them.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc buffer_port {port} {
  global block port_buffer
  set name [string map {[ _ ] {}} [$port getName]]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

foreach port [$block getBTerms] {
  if {[string match {scan_in*} [$port getName]] || [string match {scan_out*} [$port getName]]} {
    buffer_port $port
  }
}

read_constraints
write_db $results/3_2_stitch.odb
