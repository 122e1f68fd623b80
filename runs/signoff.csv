name,figure,value
bfe_chip,bench_line_cycles,1833
bfe_chip,cell_area_um2,1.67042e+06
bfe_chip,core_area_um2,5.93687e+06
bfe_chip,die_area_um2,1.00965e+07
bfe_chip,excepted_endpoints,938
bfe_chip,exceptions,17
bfe_chip,hold_slack_ns,0.114807
bfe_chip,max_delays_ns,8.695
bfe_chip,period_ns,8.695
bfe_chip,power_mw,77.9599
bfe_chip,setup_slack_ns,0.069068
bfe_chip,synth_cells,64925
bfe_chip,timed_endpoints,83476
bfe_chip,wire_length_um,6.4737e+06
