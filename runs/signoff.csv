name,figure,value
cqt_port,bench_port_mreq_per_s,850.3
cqt_port,bench_sustained_half_writes_mreq_per_s,1133.9
cqt_port,bench_sustained_mreq_per_s,1700.7
cqt_port,bench_workload_end_ns,4160.7
cqt_port,bench_workload_start_ns,1808.7
cqt_port,cell_area_um2,4578.7
cqt_port,core_area_um2,12650.3
cqt_port,die_area_um2,13152.5
cqt_port,excepted_endpoints,3498
cqt_port,exceptions,11
cqt_port,hold_slack_ns,0.005408
cqt_port,max_delays_ns,1.176
cqt_port,period_ns,1.176
cqt_port,power_mw,67.2318
cqt_port,setup_slack_ns,0.016771
cqt_port,synth_cells,23095
cqt_port,timed_endpoints,27297
cqt_port,wire_length_um,242268
cqt_top,bench_port_mreq_per_s,850.3
cqt_top,bench_sustained_half_writes_mreq_per_s,1133.9
cqt_top,bench_sustained_mreq_per_s,1700.7
cqt_top,bench_workload_end_ns,4160.7
cqt_top,bench_workload_start_ns,1808.7
cqt_top,cell_area_um2,9604.62
cqt_top,core_area_um2,158984
cqt_top,die_area_um2,160730
cqt_top,excepted_endpoints,2074
cqt_top,exceptions,11
cqt_top,hold_slack_ns,0.002478
cqt_top,max_delays_ns,1.176
cqt_top,period_ns,1.176
cqt_top,power_mw,351.238
cqt_top,setup_slack_ns,0.029268
cqt_top,synth_cells,30719
cqt_top,timed_endpoints,56074
cqt_top,wire_length_um,1.14676e+06
