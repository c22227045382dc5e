# Deliberate fault for the clock report's crossing skew: a copy of a database with trees in which one
# register's clock pin is moved from its leaf net to the net LEVELS clock buffers or gates up its tree, so
# that its clock arrives early. An early launch register gains setup slack and starts no endpoint's worst
# path, so only a launch set taken from the whole fan-in holds it. Run in openroad:
#   ODB=<odb> FAULTY=<odb> REGISTER=<instance> LEVELS=<n> openroad -no_init -exit scripts/clock_tap_fault.tcl

foreach name {ODB FAULTY REGISTER LEVELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock tap fault: $name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(REGISTER)]
if {$inst eq "NULL"} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $::env(REGISTER)]]
}
if {$inst eq "NULL"} {
  error "clock tap fault: no instance $::env(REGISTER)"
}
set clock_term [$inst findITerm CLK]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  error "clock tap fault: $::env(REGISTER) has no connected CLK pin"
}
set net [$clock_term getNet]
for {set level 0} {$level < $::env(LEVELS)} {incr level} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock tap fault: net [$net getName] has no driving cell $level levels up"
  }
  set buffer [$driver getInst]
  set input ""
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] in {A CLK}} {
      set input $term
    }
  }
  set master [[$buffer getMaster] getName]
  if {$input eq "" || !([string match *clkbuf* $master] || [string match *dlclkp* $master])} {
    error "clock tap fault: [$buffer getName] ($master) driving [$net getName] is no clock buffer or gate"
  }
  set net [$input getNet]
}
set leaf [[$clock_term getNet] getName]
$clock_term disconnect
$clock_term connect $net
puts "clock tap fault: $::env(REGISTER)/CLK moved from $leaf to [$net getName], $::env(LEVELS) buffers up"
write_db $::env(FAULTY)
