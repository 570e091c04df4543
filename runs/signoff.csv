name,figure,value
bwp_chip,bench_cycles,26381
bwp_chip,bench_idle_end_ns,131089
bwp_chip,bench_idle_start_ns,101079
bwp_chip,bench_line_cycles,512
bwp_chip,bench_lines_end_ns,202408
bwp_chip,bench_lines_start_ns,33618
bwp_chip,cell_area_um2,1.13815e+06
bwp_chip,core_area_um2,4.95868e+06
bwp_chip,die_area_um2,8.5264e+06
bwp_chip,excepted_endpoints,18808
bwp_chip,exceptions,15
bwp_chip,hold_slack_ns,0.137199
bwp_chip,max_delays_ns,8.5
bwp_chip,multicycles,3
bwp_chip,period_ns,8.51
bwp_chip,power_mw,99.1112
bwp_chip,setup_slack_ns,0.265173
bwp_chip,synth_cells,42594
bwp_chip,timed_endpoints,60539
bwp_chip,wire_length_um,6.7608e+06
