# Pins: each interface on its die edge, as the neighbouring blocks see it

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan.odb

set block [ord::get_db_block]
set placed 0
foreach {side patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  puts "pins: [llength $names] on the $side edge"
  incr placed [llength $names]
  set_io_pin_constraint -pin_names $names -region $side:*
}

if {$placed != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $placed}] ports have no edge"
}

# The pins are placed again once the cells are.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

write_db $results/2_2_pins.odb
