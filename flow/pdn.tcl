# Power grid: met1 rails, met4 and met5 straps over the die, met5 across the SRAMs' rings

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_3_scan.odb

# Supplies
# The SRAMs bring their own supply pins, vccd1 and vssd1, which join the cells' VPWR and VGND.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*/u_macro} -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*/u_macro} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The met5 straps reach the die edge, where a chip ring would join them, and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# The SRAM blocks met1 to met4, so the core grid's met4 straps stop at its halo, and the met5 straps
# that pass over it land on the met4 sides of its supply rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin must be on the grid, and the grid whole from its pins to every cell and SRAM.
set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      incr open
    }
  }
}
if {$open > 0} {
  error "pdn: $open supply pins are unconnected"
}
check_power_grid -net VDD -error_file $reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $reports/pdn_VSS.rpt

write_db $results/2_4_pdn.odb
