name,figure,value
doline_jd,bench_idle_end_ns,676684
doline_jd,bench_idle_start_ns,1572
doline_jd,bench_load_end_ns,1.37917e+06
doline_jd,bench_load_start_ns,29925
doline_jd,bench_mac_lanes,5
doline_jd,bench_slot_cycles,66128
doline_jd,bench_slot_latency,66128
doline_jd,cell_area_um2,2.75366e+06
doline_jd,core_area_um2,6.21527e+06
doline_jd,die_area_um2,6.33382e+06
doline_jd,excepted_endpoints,131118
doline_jd,exceptions,16
doline_jd,hold_slack_ns,0.056626
doline_jd,max_delays_ns,8.333
doline_jd,period_ns,8.33333
doline_jd,power_mw,119.598
doline_jd,setup_slack_ns,0.006957
doline_jd,synth_cells,255906
doline_jd,timed_endpoints,110481
doline_jd,wire_length_um,8.56719e+06
doline_jd-final,bench_idle_end_ns,676684
doline_jd-final,bench_idle_start_ns,1572
doline_jd-final,bench_load_end_ns,1.37917e+06
doline_jd-final,bench_load_start_ns,29925
doline_jd-final,bench_mac_lanes,5
doline_jd-final,bench_slot_cycles,66506
doline_jd-final,bench_slot_latency,66506
doline_jd-final,cell_area_um2,3.19251e+06
doline_jd-final,core_area_um2,6.21527e+06
doline_jd-final,die_area_um2,6.33382e+06
doline_jd-final,excepted_endpoints,148308
doline_jd-final,exceptions,16
doline_jd-final,hold_slack_ns,0.019586
doline_jd-final,max_delays_ns,8.333
doline_jd-final,period_ns,8.33333
doline_jd-final,power_mw,131.972
doline_jd-final,setup_slack_ns,0.058996
doline_jd-final,synth_cells,300366
doline_jd-final,timed_endpoints,124825
doline_jd-final,wire_length_um,9.98204e+06
