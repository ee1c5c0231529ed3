name,figure,value
bte,bench_burst_cycles,530
bte,cell_area_um2,895675
bte,core_area_um2,3.46076e+06
bte,die_area_um2,3.62171e+06
bte,excepted_endpoints,1850
bte,exceptions,17
bte,hold_slack_ns,0.072365
bte,max_delays_ns,8.695
bte,period_ns,8.695
bte,power_mw,70.3421
bte,setup_slack_ns,0.117773
bte,synth_cells,41782
bte,timed_endpoints,40326
bte,wire_length_um,3.43647e+06
