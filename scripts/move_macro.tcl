# Deliberate fault for the floorplan check: a copy of a placed database with one crossbar SRAM moved
# 15 um west, into the channel beside its neighbour. Run in openroad:
#   PLACED=<odb> FAULTY=<odb> openroad -no_init -exit scripts/move_macro.tcl

read_db $::env(PLACED)
set block [ord::get_db_block]
set inst [$block findInst u_xbar/u_xd1/u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 15 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
write_db $::env(FAULTY)
