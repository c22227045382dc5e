name,figure,value
bwm,bench_enq_per_kcycle,1000
bwm,bench_rel_per_kcycle,1000
bwm,bench_rel_per_kcycle_ready,1000
bwm,bench_slots_per_frame,2048
bwm,cell_area_um2,1.15937e+06
bwm,core_area_um2,6.99408e+06
bwm,die_area_um2,7.10969e+06
bwm,excepted_endpoints,0
bwm,exceptions,3
bwm,hold_slack_ns,-0.402391
bwm,period_ns,12.207
bwm,power_mw,160.651
bwm,setup_slack_ns,-4.89358
bwm,synth_cells,111635
bwm,timed_endpoints,96710
bwm,wire_length_um,1.21848e+07
