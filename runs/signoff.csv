name,figure,value
acr_chip,bench_arrival_cycles,4
acr_chip,cell_area_um2,1.0553e+06
acr_chip,core_area_um2,2.95465e+06
acr_chip,die_area_um2,5.9536e+06
acr_chip,excepted_endpoints,37520
acr_chip,exceptions,29
acr_chip,hold_slack_ns,0.078124
acr_chip,max_delays_ns,7.5
acr_chip,period_ns,7.5
acr_chip,power_mw,76.7622
acr_chip,setup_slack_ns,0.247752
acr_chip,synth_cells,46370
acr_chip,timed_endpoints,74288
acr_chip,wire_length_um,4.72394e+06
