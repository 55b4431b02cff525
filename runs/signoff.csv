name,figure,value
aoa,bench_cycles_per_point,128.34
aoa,bench_lanes,8
aoa,cell_area_um2,13931.9
aoa,core_area_um2,45720.5
aoa,cycles_per_point_at_16_lanes,64.17
aoa,die_area_um2,47703.4
aoa,excepted_endpoints,1132
aoa,exceptions,14
aoa,hold_slack_ns,0.005392
aoa,max_delays_ns,0.7092
aoa,period_ns,0.7092
aoa,power_mw,163.52
aoa,setup_slack_ns,0.009976
aoa,synth_cells,71143
aoa,timed_endpoints,73250
aoa,wire_length_um,938515
aoa_register_reset,bench_cycles_per_point,128.34
aoa_register_reset,bench_lanes,8
aoa_register_reset,cell_area_um2,13846.5
aoa_register_reset,core_area_um2,45720.5
aoa_register_reset,cycles_per_point_at_16_lanes,64.17
aoa_register_reset,die_area_um2,47703.4
aoa_register_reset,excepted_endpoints,1136
aoa_register_reset,exceptions,14
aoa_register_reset,hold_slack_ns,0.00531
aoa_register_reset,max_delays_ns,0.7092
aoa_register_reset,period_ns,0.7092
aoa_register_reset,power_mw,163.945
aoa_register_reset,setup_slack_ns,0.00996
aoa_register_reset,synth_cells,70837
aoa_register_reset,timed_endpoints,73262
aoa_register_reset,wire_length_um,939112
aoa_spare_cells,bench_cycles_per_point,128.34
aoa_spare_cells,bench_lanes,8
aoa_spare_cells,cell_area_um2,13872
aoa_spare_cells,core_area_um2,45720.5
aoa_spare_cells,cycles_per_point_at_16_lanes,64.17
aoa_spare_cells,die_area_um2,47703.4
aoa_spare_cells,excepted_endpoints,1136
aoa_spare_cells,exceptions,14
aoa_spare_cells,hold_slack_ns,0.00531
aoa_spare_cells,max_delays_ns,0.7092
aoa_spare_cells,period_ns,0.7092
aoa_spare_cells,power_mw,163.946
aoa_spare_cells,setup_slack_ns,0.007399
aoa_spare_cells,synth_cells,70837
aoa_spare_cells,timed_endpoints,73262
aoa_spare_cells,wire_length_um,939427
aoa_status_busy,bench_cycles_per_point,128.34
aoa_status_busy,bench_lanes,8
aoa_status_busy,cell_area_um2,13872
aoa_status_busy,core_area_um2,45720.5
aoa_status_busy,cycles_per_point_at_16_lanes,64.17
aoa_status_busy,die_area_um2,47703.4
aoa_status_busy,excepted_endpoints,1136
aoa_status_busy,exceptions,14
aoa_status_busy,hold_slack_ns,0.00531
aoa_status_busy,max_delays_ns,0.7092
aoa_status_busy,period_ns,0.7092
aoa_status_busy,power_mw,163.946
aoa_status_busy,setup_slack_ns,0.007792
aoa_status_busy,synth_cells,70770
aoa_status_busy,timed_endpoints,73262
aoa_status_busy,wire_length_um,939545
