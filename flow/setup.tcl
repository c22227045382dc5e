# Libraries, corners and wire models shared by the flow's stages

set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(BWM_BUILD)] ? $::env(BWM_BUILD) : "$root/build/flow"}]
set results $build/results
set reports $build/reports
file mkdir $results $reports
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Corners
# The SRAM has only a typical view, which stands in at both corners with a 10% derate from the constraints.
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram_lib

source $root/flow/settings.tcl

# Constraints
# Every stage reads the functional constraints afresh. A warning while they are read means that a name in
# them matches nothing, and check_setup must find every endpoint constrained, so either stops the stage.
proc read_constraints {} {
  global root
  utl::teeStringBegin
  read_sdc $root/constraints/bwm_func.sdc
  set said [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $said]} {
    error "constraints: a name in bwm_func.sdc matches nothing in the design"
  }
  utl::teeStringBegin
  check_setup -verbose
  set said [utl::teeStringEnd]
  if {[string trim $said] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

proc open_stage {database} {
  global results platform
  read_db $results/$database
  read_constraints
  source $platform/setRC.tcl
}

# Reports
proc report_stage {name} {
  global reports
  set file $reports/$name.rpt
  report_tns -digits 3 > $file
  foreach corner {slow fast} {
    report_worst_slack -max -corner $corner -digits 3 >> $file
    report_worst_slack -min -corner $corner -digits 3 >> $file
  }
  report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $file
  report_design_area >> $file
  puts [exec cat $file]
}
