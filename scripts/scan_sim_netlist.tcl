# Netlist and scan chain map of a database, for the scan shift simulation (ODB, NETLIST, CHAINS)
# With FAULT_CHAIN set, the netlist gets one broken chain while the map stays that of the database.

read_db $::env(ODB)
set block [ord::get_db_block]

# Scan path through buffers and inverters: every scan input or scan_out port reached from a net, with the
# inversion on the way. Repair can buffer a Q net that also feeds the next scan input.
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output $inverted]
      }
    } elseif {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# Chains from scan_in to scan_out
set chain_count 8
set map [open $::env(CHAINS) w]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "scan_sim: scan_in\[$chain\] is not connected"
  }
  set net [$scan_in getNet]
  set inverted 0
  set flops {}
  set seen {}
  while 1 {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "scan_sim: chain $chain after [llength $flops] flops reaches [llength $loads] scan inputs or ports: $loads"
    }
    lassign [lindex $loads 0] kind target inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "scan_sim: chain $chain ends on $target"
      }
      break
    }
    if {[dict exists $seen $target]} {
      error "scan_sim: chain $chain loops at [$target getName]"
    }
    dict set seen $target 1
    lappend flops $target
    set q [$target findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      set q [$target findITerm Q_N]
      set inverted [expr {!$inverted}]
    }
    set net [$q getNet]
  }
  puts "scan_sim: chain $chain, [llength $flops] flops, inverted $inverted"
  puts $map "$chain [llength $flops] $inverted"
  dict set chains $chain $flops
}
close $map

# Every scan flop must sit on one of the chains.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
dict for {chain flops} $chains {
  incr chained [llength $flops]
}
puts "scan_sim: $chained of $scan_flops scan flops on the chains"
if {$chained != $scan_flops} {
  error "scan_sim: [expr {$scan_flops - $chained}] scan flops are on no chain"
}

# Fault: the middle flop of one chain takes its scan input from the flop two places before it, so the
# flop between them drops out of the chain and the chain is one flop shorter than stitched.
if {[info exists ::env(FAULT_CHAIN)]} {
  set flops [dict get $chains $::env(FAULT_CHAIN)]
  set middle [expr {[llength $flops] / 2}]
  set victim [lindex $flops $middle]
  set source [lindex $flops [expr {$middle - 2}]]
  set scan_data [$victim findITerm SCD]
  $scan_data disconnect
  $scan_data connect [[$source findITerm Q] getNet]
  puts "scan_sim: fault in chain $::env(FAULT_CHAIN), [$victim getName] SCD now on the Q of [$source getName]"
}

# Netlist without the cells that have only supply pins (taps, fill, decaps)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
