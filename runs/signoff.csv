name,figure,value
iopmp,bench_idle_latency_cycles,11
iopmp,bench_stages,4
iopmp,bench_throughput_pct,100
iopmp,cell_area_um2,3924.4
iopmp,cell_power_mw,6.53791
iopmp,core_area_um2,188451
iopmp,die_area_um2,190362
iopmp,excepted_endpoints,568
iopmp,exceptions,7
iopmp,hold_slack_ns,0.00289
iopmp,idle_latency_over_stages,7
iopmp,max_delays_ns,0.937
iopmp,period_ns,0.937
iopmp,power_mw,131.802
iopmp,setup_slack_ns,0.015625
iopmp,synth_cells,17511
iopmp,timed_endpoints,20460
iopmp,wire_length_um,615162
iopmp_eco,bench_idle_latency_cycles,11
iopmp_eco,bench_stages,4
iopmp_eco,bench_throughput_pct,100
iopmp_eco,cell_area_um2,4306.6
iopmp_eco,core_area_um2,188901
iopmp_eco,die_area_um2,190814
iopmp_eco,excepted_endpoints,568
iopmp_eco,exceptions,7
iopmp_eco,hold_slack_ns,0.010205
iopmp_eco,idle_latency_over_stages,7
iopmp_eco,max_delays_ns,0.937
iopmp_eco,period_ns,0.937
iopmp_eco,power_mw,232.662
iopmp_eco,setup_slack_ns,0.033756
iopmp_eco,synth_cells,17465
iopmp_eco,timed_endpoints,20326
iopmp_eco,wire_length_um,603007
iopmp_slice,bench_idle_latency_cycles,11
iopmp_slice,bench_stages,4
iopmp_slice,bench_throughput_pct,100
iopmp_slice,cell_area_um2,2553.38
iopmp_slice,cell_power_mw,3.4458
iopmp_slice,core_area_um2,16079.5
iopmp_slice,die_area_um2,16643.1
iopmp_slice,excepted_endpoints,0
iopmp_slice,exceptions,1
iopmp_slice,hold_slack_ns,0.010256
iopmp_slice,period_ns,0.937
iopmp_slice,power_mw,15.7254
iopmp_slice,setup_slack_ns,0.011804
iopmp_slice,synth_cells,22342
iopmp_slice,timed_endpoints,6402
iopmp_slice,wire_length_um,178314
