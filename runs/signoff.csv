name,figure,value
acr_chip,bench_arrival_cycles,4
acr_chip,bench_ring_read_frames,1
acr_chip,cell_area_um2,1.05036e+06
acr_chip,core_area_um2,2.95465e+06
acr_chip,die_area_um2,5.9536e+06
acr_chip,excepted_endpoints,37574
acr_chip,exceptions,29
acr_chip,hold_slack_ns,0.058153
acr_chip,max_delays_ns,7.5
acr_chip,period_ns,7.5
acr_chip,power_mw,74.975
acr_chip,setup_slack_ns,0.656937
acr_chip,synth_cells,46343
acr_chip,timed_endpoints,74354
acr_chip,wire_length_um,4.52329e+06
acr_chip_eco1,bench_arrival_cycles,4
acr_chip_eco1,bench_ring_read_frames,1
acr_chip_eco1,cell_area_um2,1.05545e+06
acr_chip_eco1,core_area_um2,2.95465e+06
acr_chip_eco1,die_area_um2,5.9536e+06
acr_chip_eco1,excepted_endpoints,37524
acr_chip_eco1,exceptions,29
acr_chip_eco1,hold_slack_ns,0.078124
acr_chip_eco1,max_delays_ns,7.5
acr_chip_eco1,period_ns,7.5
acr_chip_eco1,power_mw,76.7827
acr_chip_eco1,setup_slack_ns,0.149613
acr_chip_eco1,synth_cells,46504
acr_chip_eco1,timed_endpoints,74296
acr_chip_eco1,wire_length_um,4.72585e+06
