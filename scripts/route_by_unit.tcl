# Global route length by driving unit and by the units that a net reaches (DB: a database with global routes)

read_db $::env(DB)
set block [ord::get_db_block]
if {[llength [$block getNets]] == 0} {
  error "route_by_unit: $::env(DB) holds no nets"
}

# Unit of an instance: bucket and picker instances count together, top-level cells are repair,
# hold and port buffers
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_bucket\[} $name]} {
    return bucket
  }
  if {[regexp {^g_direction\[\d+\]\.u_([a-z_]+)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return top
}

# Guides give each net's route as boxes of routing tiles, so the length counts whole tiles.
array set length {}
set total 0
set guided 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set sum 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set sum [expr {$sum + [$box dx] + [$box dy]}]
  }
  if {$sum == 0} {
    continue
  }
  incr guided
  set driver top
  set sinks {}
  foreach iterm [$net getITerms] {
    set unit [unit_of [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      set driver $unit
    } else {
      lappend sinks $unit
    }
  }
  set key "$driver -> [join [lsort -unique $sinks] ,]"
  if {$type eq "CLOCK"} {
    set key clock
  }
  set length($key) [expr {[info exists length($key)] ? $length($key) + $sum : $sum}]
  set total [expr {$total + $sum}]
}
if {$guided == 0} {
  error "route_by_unit: $::env(DB) holds no global routes"
}

set rows {}
foreach key [array names length] {
  lappend rows [list $key $length($key)]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "%d nets with guides, %.0f mm of guides" $guided [expr {$total / $dbu / 1000.0}]]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 29] {
  puts [format "%8.1f mm %5.1f%%  %s" [expr {[lindex $row 1] / $dbu / 1000.0}] \
    [expr {100.0 * [lindex $row 1] / $total}] [lindex $row 0]]
}
