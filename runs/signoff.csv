name,figure,value
bwp_chip,cell_area_um2,1.04123e+06
bwp_chip,core_area_um2,4.95868e+06
bwp_chip,die_area_um2,8.5264e+06
bwp_chip,hold_slack_ns,0.148757
bwp_chip,period_ns,8.51
bwp_chip,power_mw,107.486
bwp_chip,setup_slack_ns,0.35029
bwp_chip,wire_length_um,5.1386e+06
