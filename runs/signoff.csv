name,figure,value
ddc_chip,bench_busy_cycles,1680
ddc_chip,bench_cycles,208648
ddc_chip,bench_dumps_drained,96
ddc_chip,bench_switch_idle_cycles,24
ddc_chip,bench_update_cycles,14
ddc_chip,cell_area_um2,851939
ddc_chip,core_area_um2,2.86543e+06
ddc_chip,die_area_um2,5.913e+06
ddc_chip,excepted_endpoints,25754
ddc_chip,exceptions,41
ddc_chip,hold_slack_ns,0.099105
ddc_chip,max_delays_ns,251.545
ddc_chip,period_ns,7.2727
ddc_chip,power_mw,26.0258
ddc_chip,setup_slack_ns,0.373597
ddc_chip,synth_cells,41391
ddc_chip,timed_endpoints,47289
ddc_chip,wire_length_um,3.53447e+06
ddc_chip_eco,bench_busy_cycles,1680
ddc_chip_eco,bench_cycles,210475
ddc_chip_eco,bench_dumps_drained,96
ddc_chip_eco,bench_switch_idle_cycles,24
ddc_chip_eco,bench_update_cycles,14
ddc_chip_eco,cell_area_um2,861463
ddc_chip_eco,core_area_um2,2.86543e+06
ddc_chip_eco,die_area_um2,5.913e+06
ddc_chip_eco,excepted_endpoints,25970
ddc_chip_eco,exceptions,41
ddc_chip_eco,hold_slack_ns,0.099105
ddc_chip_eco,max_delays_ns,251.545
ddc_chip_eco,period_ns,7.2727
ddc_chip_eco,power_mw,26.2948
ddc_chip_eco,setup_slack_ns,0.270018
ddc_chip_eco,synth_cells,41866
ddc_chip_eco,timed_endpoints,47667
ddc_chip_eco,wire_length_um,3.6461e+06
ddc_chip_l5,bench_busy_cycles,1680
ddc_chip_l5,bench_cycles,245937
ddc_chip_l5,bench_dumps_drained,120
ddc_chip_l5,bench_irq_clear_meets_pps_step,7
ddc_chip_l5,bench_irq_write_to_pin_max_cycles,6
ddc_chip_l5,bench_irq_write_to_pin_min_cycles,5
ddc_chip_l5,bench_switch_idle_cycles,24
ddc_chip_l5,bench_update_cycles,14
ddc_chip_l5,cell_area_um2,1.04897e+06
ddc_chip_l5,core_area_um2,3.47573e+06
ddc_chip_l5,die_area_um2,6.75e+06
ddc_chip_l5,excepted_endpoints,31230
ddc_chip_l5,exceptions,41
ddc_chip_l5,hold_slack_ns,0.065132
ddc_chip_l5,max_delays_ns,251.545
ddc_chip_l5,period_ns,7.2727
ddc_chip_l5,power_mw,32.9375
ddc_chip_l5,setup_slack_ns,0.31503
ddc_chip_l5,synth_cells,50298
ddc_chip_l5,timed_endpoints,57323
ddc_chip_l5,wire_length_um,4.61126e+06
ddc_chip_metal,bench_busy_cycles,1680
ddc_chip_metal,bench_cycles,210475
ddc_chip_metal,bench_dumps_drained,96
ddc_chip_metal,bench_irq_write_to_pin_max_cycles,6
ddc_chip_metal,bench_irq_write_to_pin_min_cycles,5
ddc_chip_metal,bench_switch_idle_cycles,24
ddc_chip_metal,bench_update_cycles,14
ddc_chip_metal,cell_area_um2,882208
ddc_chip_metal,core_area_um2,2.86543e+06
ddc_chip_metal,die_area_um2,5.913e+06
ddc_chip_metal,excepted_endpoints,25974
ddc_chip_metal,exceptions,41
ddc_chip_metal,hold_slack_ns,0.099138
ddc_chip_metal,max_delays_ns,251.545
ddc_chip_metal,period_ns,7.2727
ddc_chip_metal,power_mw,26.3527
ddc_chip_metal,setup_slack_ns,0.392107
ddc_chip_metal,synth_cells,41846
ddc_chip_metal,timed_endpoints,47674
ddc_chip_metal,wire_length_um,3.69743e+06
ddc_chip_spares,bench_busy_cycles,1680
ddc_chip_spares,bench_cycles,210475
ddc_chip_spares,bench_dumps_drained,96
ddc_chip_spares,bench_switch_idle_cycles,24
ddc_chip_spares,bench_update_cycles,14
ddc_chip_spares,cell_area_um2,882208
ddc_chip_spares,core_area_um2,2.86543e+06
ddc_chip_spares,die_area_um2,5.913e+06
ddc_chip_spares,excepted_endpoints,25970
ddc_chip_spares,exceptions,41
ddc_chip_spares,hold_slack_ns,0.099138
ddc_chip_spares,max_delays_ns,251.545
ddc_chip_spares,period_ns,7.2727
ddc_chip_spares,power_mw,26.3456
ddc_chip_spares,setup_slack_ns,0.392093
ddc_chip_spares,synth_cells,41759
ddc_chip_spares,timed_endpoints,47667
ddc_chip_spares,wire_length_um,3.69644e+06
