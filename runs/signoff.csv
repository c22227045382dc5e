name,figure,value
bwm,bench_enq_per_kcycle,1000
bwm,bench_rel_per_kcycle,1000
bwm,bench_rel_per_kcycle_ready,1000
bwm,bench_slots_per_frame,2048
bwm,cell_area_um2,1.1699e+06
bwm,core_area_um2,7.0306e+06
bwm,die_area_um2,7.14651e+06
bwm,excepted_endpoints,452
bwm,exceptions,5
bwm,hold_slack_ns,-0.526474
bwm,multicycles,3
bwm,period_ns,12.207
bwm,power_mw,157.69
bwm,setup_slack_ns,-5.8418
bwm,synth_cells,108878
bwm,timed_endpoints,98698
bwm,wire_length_um,1.13386e+07
