name,figure,value
bte,bench_burst_cycles,530
bte,cell_area_um2,913886
bte,core_area_um2,3.46076e+06
bte,die_area_um2,3.62171e+06
bte,excepted_endpoints,1886
bte,exceptions,17
bte,hold_slack_ns,0.009417
bte,max_delays_ns,8.695
bte,period_ns,8.695
bte,power_mw,70.0745
bte,setup_slack_ns,0.177071
bte,synth_cells,41955
bte,timed_endpoints,40488
bte,wire_length_um,3.50693e+06
bte_weak,bench_burst_cycles,530
bte_weak,cell_area_um2,897879
bte_weak,core_area_um2,3.46076e+06
bte_weak,die_area_um2,3.62171e+06
bte_weak,excepted_endpoints,1886
bte_weak,exceptions,17
bte_weak,hold_slack_ns,0.069499
bte_weak,max_delays_ns,8.695
bte_weak,period_ns,8.695
bte_weak,power_mw,70.3661
bte_weak,setup_slack_ns,0.039907
bte_weak,synth_cells,41911
bte_weak,timed_endpoints,40488
bte_weak,wire_length_um,3.45536e+06
