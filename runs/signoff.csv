name,figure,value
bfe_chip,bench_line_cycles,1833
bfe_chip,cell_area_um2,1.62675e+06
bfe_chip,core_area_um2,6.49118e+06
bfe_chip,die_area_um2,1.08175e+07
bfe_chip,excepted_endpoints,938
bfe_chip,exceptions,17
bfe_chip,hold_slack_ns,0.091296
bfe_chip,max_delays_ns,8.695
bfe_chip,period_ns,8.695
bfe_chip,power_mw,75.9338
bfe_chip,setup_slack_ns,0.36026
bfe_chip,synth_cells,64769
bfe_chip,timed_endpoints,83476
bfe_chip,wire_length_um,6.25814e+06
bfe_chip_eco1,bench_line_cycles,1833
bfe_chip_eco1,cell_area_um2,1.62675e+06
bfe_chip_eco1,core_area_um2,6.49118e+06
bfe_chip_eco1,die_area_um2,1.08175e+07
bfe_chip_eco1,excepted_endpoints,946
bfe_chip_eco1,exceptions,17
bfe_chip_eco1,hold_slack_ns,0.046182
bfe_chip_eco1,max_delays_ns,8.695
bfe_chip_eco1,period_ns,8.695
bfe_chip_eco1,power_mw,75.7575
bfe_chip_eco1,setup_slack_ns,0.360261
bfe_chip_eco1,synth_cells,64942
bfe_chip_eco1,timed_endpoints,83486
bfe_chip_eco1,wire_length_um,6.26581e+06
bfe_chip_ext10,bench_line_cycles,1833
bfe_chip_ext10,cell_area_um2,1.6576e+06
bfe_chip_ext10,core_area_um2,6.76208e+06
bfe_chip_ext10,die_area_um2,1.1169e+07
bfe_chip_ext10,excepted_endpoints,946
bfe_chip_ext10,exceptions,17
bfe_chip_ext10,hold_slack_ns,0.090931
bfe_chip_ext10,max_delays_ns,8.695
bfe_chip_ext10,period_ns,8.695
bfe_chip_ext10,power_mw,71.116
bfe_chip_ext10,setup_slack_ns,0.411881
bfe_chip_ext10,synth_cells,68412
bfe_chip_ext10,timed_endpoints,87736
bfe_chip_ext10,wire_length_um,6.69667e+06
bfe_chip_lp,bench_line_cycles,1833
bfe_chip_lp,cell_area_um2,1.56717e+06
bfe_chip_lp,core_area_um2,6.49118e+06
bfe_chip_lp,die_area_um2,1.08175e+07
bfe_chip_lp,excepted_endpoints,946
bfe_chip_lp,exceptions,17
bfe_chip_lp,hold_slack_ns,0.088003
bfe_chip_lp,max_delays_ns,8.695
bfe_chip_lp,period_ns,8.695
bfe_chip_lp,power_mw,66.6923
bfe_chip_lp,setup_slack_ns,0.320174
bfe_chip_lp,synth_cells,64942
bfe_chip_lp,timed_endpoints,83486
bfe_chip_lp,wire_length_um,6.26802e+06
