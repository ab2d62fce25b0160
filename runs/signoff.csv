name,figure,value
bromyard_lbt,bench_nav_grant_cycles,3
bromyard_lbt,bench_throughput_msps,333.3
bromyard_lbt,cell_area_um2,9963.49
bromyard_lbt,core_area_um2,22303.7
bromyard_lbt,die_area_um2,23644.2
bromyard_lbt,excepted_endpoints,0
bromyard_lbt,exceptions,2
bromyard_lbt,hold_slack_ns,0.002108
bromyard_lbt,period_ns,1
bromyard_lbt,power_mw,65.8844
bromyard_lbt,setup_slack_ns,0.00144
bromyard_lbt,synth_cells,59791
bromyard_lbt,timed_endpoints,40536
bromyard_lbt,wire_length_um,387694
