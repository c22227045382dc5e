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
# A stage may load one corner alone (stage_corners): with both loaded, a divided clock takes the slow
# corner's latency up to its divider at the fast corner too, and hold repair then mends misses that
# sign-off, which times one corner a session, does not see.
set corner_libs {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![info exists stage_corners]} {
  set stage_corners {slow fast}
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
  read_liberty -corner $corner $cell_libs/[dict get $corner_libs $corner]
  read_liberty -corner $corner $sram_lib
}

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

  # Sign-off holds scan_en low in functional mode. The flow leaves it free, so that repair buffers the
  # scan enable nets, which are constant otherwise, and sees the shift paths from each flop to the next.
  # Its own paths get two core periods here. In shift mode they have half of the 50 ns scan_clk period,
  # and at one core period they would ask for the whole scan enable tree, up to the clock gates' early
  # clock pins, in the 6 ns after its input delay. Sign-off times them in each mode as the mode has them.
  unset_case_analysis [get_ports scan_en]
  set_multicycle_path 2 -setup -from [get_ports scan_en]
  set_multicycle_path 1 -hold -end -from [get_ports scan_en]

  utl::teeStringBegin
  check_setup -verbose
  set said [utl::teeStringEnd]
  if {[string trim $said] ne ""} {
    error "constraints: check_setup is not clean"
  }
}

proc open_stage {database {mode func}} {
  global results platform root
  read_db $results/$database
  if {$mode eq "shift"} {
    utl::teeStringBegin
    read_sdc $root/constraints/bwm_shift.sdc
    set said [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $said]} {
      error "constraints: a name in bwm_shift.sdc matches nothing in the design"
    }
  } else {
    read_constraints
  }
  source $platform/setRC.tcl

  # Cells that repair must not use: the platform's probe and low-power cells, and the enable flops that
  # synthesis leaves out too
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__edfxbp_*}]
}

# Reports
# Slack per clock, from the placed wire estimates with derates and uncertainty in. The table takes the
# worst of both corners at each endpoint; the paths below it are the worst of each clock at setup on
# the slow corner and at hold on the fast one.
proc report_stage {name} {
  global reports
  set file [open $reports/$name.rpt w]
  puts $file [format "%-6s %-12s %9s %11s %8s" check clock worst total failing]
  foreach side {max min} {
    foreach clock [concat [lmap each [all_clocks] {get_name $each}] asynchronous] {
      set worst 1e30
      set total 0.0
      set failing 0
      foreach pin [sta::endpoints] {
        set slack [sta::endpoint_slack $pin $clock $side]
        if {$slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $file [format "%-6s %-12s %9.3f %11.1f %8d" [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst $total $failing]
    }
  }
  close $file
  report_design_area >> $reports/$name.rpt
  global stage_corners
  set setup_corner [lindex $stage_corners 0]
  set hold_corner [lindex $stage_corners end]
  report_checks -corner $setup_corner -path_delay max -group_path_count 1 -format end >> $reports/$name.rpt
  report_checks -corner $hold_corner -path_delay min -group_path_count 1 -format end >> $reports/$name.rpt
  report_checks -corner $setup_corner -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $reports/$name.rpt
  report_checks -corner $hold_corner -path_delay min -group_path_count 1 -fields {slew cap fanout} >> $reports/$name.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$name.rpt
  puts [exec cat $reports/$name.rpt]
}
