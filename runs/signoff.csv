name,figure,value
bromyard_lbt,bench_nav_grant_cycles,3
bromyard_lbt,bench_throughput_msps,333.3
bromyard_lbt,cell_area_um2,10034.1
bromyard_lbt,core_area_um2,22303.7
bromyard_lbt,die_area_um2,23644.2
bromyard_lbt,excepted_endpoints,0
bromyard_lbt,exceptions,2
bromyard_lbt,hold_slack_ns,0.003201
bromyard_lbt,period_ns,1
bromyard_lbt,power_mw,65.8797
bromyard_lbt,setup_slack_ns,0.003518
bromyard_lbt,synth_cells,59791
bromyard_lbt,timed_endpoints,40536
bromyard_lbt,wire_length_um,387501
bromyard_lbt-eco1,bench_nav_grant_cycles,3
bromyard_lbt-eco1,bench_throughput_msps,333.3
bromyard_lbt-eco1,cell_area_um2,10034.1
bromyard_lbt-eco1,core_area_um2,22303.7
bromyard_lbt-eco1,die_area_um2,23644.2
bromyard_lbt-eco1,excepted_endpoints,0
bromyard_lbt-eco1,exceptions,2
bromyard_lbt-eco1,hold_slack_ns,0.003251
bromyard_lbt-eco1,period_ns,1
bromyard_lbt-eco1,power_mw,65.8826
bromyard_lbt-eco1,setup_slack_ns,0.004471
bromyard_lbt-eco1,synth_cells,59589
bromyard_lbt-eco1,timed_endpoints,40544
bromyard_lbt-eco1,wire_length_um,388583
bromyard_lbt-eco2,bench_nav_grant_cycles,3
bromyard_lbt-eco2,bench_throughput_msps,333.3
bromyard_lbt-eco2,cell_area_um2,10034.3
bromyard_lbt-eco2,core_area_um2,22303.7
bromyard_lbt-eco2,die_area_um2,23644.2
bromyard_lbt-eco2,excepted_endpoints,0
bromyard_lbt-eco2,exceptions,1
bromyard_lbt-eco2,hold_slack_ns,0.00066
bromyard_lbt-eco2,period_ns,1
bromyard_lbt-eco2,power_mw,65.8851
bromyard_lbt-eco2,setup_slack_ns,0.004974
bromyard_lbt-eco2,synth_cells,59904
bromyard_lbt-eco2,timed_endpoints,50626
bromyard_lbt-eco2,wire_length_um,389242
