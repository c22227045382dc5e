# Global route of a placed database without clock trees, as the grt stage routes, to judge a placement
# Run: ODB=3_4_placed.odb REPORT=congestion.rpt [NUM_CORES=4] openroad -no_init -exit scripts/placement_probe.tcl

foreach name {ODB REPORT} {
  if {![info exists ::env($name)]} {
    error "placement_probe: set $name"
  }
}
if {![file readable $::env(ODB)]} {
  error "placement_probe: no database at $::env(ODB)"
}
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/settings_clock_route.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
read_db $::env(ODB)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
file delete $::env(REPORT)
utl::teeStringBegin
global_route -congestion_iterations 8 -allow_congestion -congestion_report_file $::env(REPORT) -verbose
set said [utl::teeStringEnd]

# The router writes its congestion report only when the route overflows.
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $said]
if {[llength $totals] == 0} {
  error "placement_probe: no resource table in the global route's output"
}
set overflow [lindex $totals end]
if {$overflow > 0 && ![file exists $::env(REPORT)]} {
  error "placement_probe: $overflow overflow and no congestion report"
}
puts "placement_probe: overflow $overflow"
