# Scan: every flop becomes a scan flop before placement; the chains are stitched by location after it

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_2_pins.odb

set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan_replace gives some flops the twin with an inverted output as well (sdfrbp for dfrtp, sedfxbp for
# edfxtp), 6 to 12% larger. Where that output is unused we take the scan flop with Q alone.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__s\w+)bp_(\d)$} $from -> stem drive]} {
    continue
  }
  set master [[ord::get_db] findMaster ${stem}tp_$drive]
  if {$master eq "NULL" || [[$inst findITerm Q_N] getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
puts "scan: $swapped flops moved to the scan flop without an inverted output"

# Every flop must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
    puts "scan: [$inst getName] is still a $master"
    incr plain
  }
}
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}

# Until the chains are stitched after global placement, every scan enable takes scan_en and every scan
# input takes its own flop's output, so that no scan pin floats and every endpoint stays constrained.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] ne "NULL"} {
    continue
  }
  $scan_in connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr opened
}
puts "scan: $opened scan flops wait for their chains"

write_db $results/2_3_scan.odb
