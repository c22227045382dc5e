# Functional-mode slack of a placed database, with scan_en held low as in sign-off's func mode, and the
# failing setup endpoints by clock. The flow's own reports leave scan_en free, so they also time the
# scan enable at the core period.
#   BWM_BUILD=... STAGE_DB=3_4_placed.odb STAGE_NAME=3_4_func openroad -no_init -exit scripts/func_slack.tcl

source [file join [file dirname [info script]] .. flow setup.tcl]
open_stage $::env(STAGE_DB)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage $::env(STAGE_NAME)

set out [open $reports/$::env(STAGE_NAME)_endpoints.txt w]
foreach pin [sta::endpoints] {
  foreach clock {clk_core clk_half clk_quarter} {
    set slack [sta::endpoint_slack $pin $clock max]
    if {$slack < 0} {
      puts $out "[format %.3f $slack] $clock [get_full_name $pin]"
    }
  }
}
close $out
