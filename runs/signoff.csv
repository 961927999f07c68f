name,figure,value
ddc_chip,bench_busy_cycles,1680
ddc_chip,bench_cycles,208648
ddc_chip,bench_dumps_drained,96
ddc_chip,bench_switch_idle_cycles,24
ddc_chip,bench_update_cycles,14
ddc_chip,cell_area_um2,851318
ddc_chip,core_area_um2,2.88031e+06
ddc_chip,die_area_um2,5.94e+06
ddc_chip,excepted_endpoints,25594
ddc_chip,exceptions,41
ddc_chip,hold_slack_ns,0.072264
ddc_chip,max_delays_ns,251.545
ddc_chip,period_ns,7.2727
ddc_chip,power_mw,44.9823
ddc_chip,setup_slack_ns,0.762665
ddc_chip,synth_cells,42493
ddc_chip,timed_endpoints,46905
ddc_chip,wire_length_um,3.50435e+06
