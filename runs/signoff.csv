name,figure,value
doline_jd,bench_idle_end_ns,676717
doline_jd,bench_idle_start_ns,1605
doline_jd,bench_load_end_ns,1.3792e+06
doline_jd,bench_load_start_ns,29957
doline_jd,bench_mac_lanes,5
doline_jd,bench_slot_cycles,66128
doline_jd,bench_slot_latency,66128
doline_jd,cell_area_um2,2.7781e+06
doline_jd,core_area_um2,6.21527e+06
doline_jd,die_area_um2,6.33382e+06
doline_jd,excepted_endpoints,174494
doline_jd,exceptions,17
doline_jd,hold_slack_ns,0.042509
doline_jd,max_delays_ns,48.333
doline_jd,period_ns,8.33333
doline_jd,power_mw,121.598
doline_jd,setup_slack_ns,0.030203
doline_jd,synth_cells,256155
doline_jd,timed_endpoints,110628
doline_jd,wire_length_um,8.56646e+06
doline_jd-final,bench_idle_end_ns,676717
doline_jd-final,bench_idle_start_ns,1605
doline_jd-final,bench_load_end_ns,1.3792e+06
doline_jd-final,bench_load_start_ns,29957
doline_jd-final,bench_mac_lanes,5
doline_jd-final,bench_slot_cycles,66506
doline_jd-final,bench_slot_latency,66506
doline_jd-final,cell_area_um2,3.1991e+06
doline_jd-final,core_area_um2,6.21527e+06
doline_jd-final,die_area_um2,6.33382e+06
doline_jd-final,excepted_endpoints,197298
doline_jd-final,exceptions,17
doline_jd-final,hold_slack_ns,0.008227
doline_jd-final,max_delays_ns,48.333
doline_jd-final,period_ns,8.33333
doline_jd-final,power_mw,131.65
doline_jd-final,setup_slack_ns,0.054187
doline_jd-final,synth_cells,301032
doline_jd-final,timed_endpoints,124941
doline_jd-final,wire_length_um,9.92589e+06
