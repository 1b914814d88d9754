name,figure,value
oit_bank,bench_append_cycles,1024
oit_bank,bench_tile_cycles,4143
oit_bank,cell_area_um2,1770.1
oit_bank,core_area_um2,10142.5
oit_bank,die_area_um2,10582.2
oit_bank,excepted_endpoints,0
oit_bank,exceptions,4
oit_bank,hold_slack_ns,0.004386
oit_bank,period_ns,1
oit_bank,power_mw,58.0435
oit_bank,setup_slack_ns,0.0441
oit_bank,synth_cells,6864
oit_bank,timed_endpoints,13120
oit_bank,wire_length_um,69779.7
oit_bank-b,bench_append_cycles,1024
oit_bank-b,bench_append_repeat_cycles,1024
oit_bank-b,bench_drop_count_layers,4095
oit_bank-b,bench_drop_count_step,4095
oit_bank-b,bench_tile_cycles,4144
oit_bank-b,cell_area_um2,1774.72
oit_bank-b,core_area_um2,10142.5
oit_bank-b,die_area_um2,10582.2
oit_bank-b,excepted_endpoints,0
oit_bank-b,exceptions,4
oit_bank-b,hold_slack_ns,0.004282
oit_bank-b,period_ns,1
oit_bank-b,power_mw,58.0487
oit_bank-b,setup_slack_ns,0.043824
oit_bank-b,synth_cells,6923
oit_bank-b,timed_endpoints,13130
oit_bank-b,wire_length_um,70346.3
oit_bank-eco1,bench_append_cycles,1024
oit_bank-eco1,bench_append_repeat_cycles,1024
oit_bank-eco1,bench_tile_cycles,4144
oit_bank-eco1,cell_area_um2,1774.24
oit_bank-eco1,core_area_um2,10142.5
oit_bank-eco1,die_area_um2,10582.2
oit_bank-eco1,excepted_endpoints,0
oit_bank-eco1,exceptions,4
oit_bank-eco1,hold_slack_ns,0.004249
oit_bank-eco1,period_ns,1
oit_bank-eco1,power_mw,58.0472
oit_bank-eco1,setup_slack_ns,0.043866
oit_bank-eco1,synth_cells,6922
oit_bank-eco1,timed_endpoints,13124
oit_bank-eco1,wire_length_um,70334.8
oit_bank-eco2,bench_append_cycles,1024
oit_bank-eco2,bench_drop_count_layers,4095
oit_bank-eco2,bench_drop_count_step,4095
oit_bank-eco2,bench_tile_cycles,4143
oit_bank-eco2,cell_area_um2,1770.58
oit_bank-eco2,core_area_um2,10142.5
oit_bank-eco2,die_area_um2,10582.2
oit_bank-eco2,excepted_endpoints,0
oit_bank-eco2,exceptions,4
oit_bank-eco2,hold_slack_ns,0.004386
oit_bank-eco2,period_ns,1
oit_bank-eco2,power_mw,58.0451
oit_bank-eco2,setup_slack_ns,0.044085
oit_bank-eco2,synth_cells,6873
oit_bank-eco2,timed_endpoints,13126
oit_bank-eco2,wire_length_um,69791.9
oit_resolver,bench_append_cycles,1024
oit_resolver,bench_tile_cycles,4143
oit_resolver,cell_area_um2,1500.02
oit_resolver,core_area_um2,90965.2
oit_resolver,die_area_um2,92587.6
oit_resolver,excepted_endpoints,224
oit_resolver,exceptions,16
oit_resolver,hold_slack_ns,0.003697
oit_resolver,max_delays_ns,11
oit_resolver,period_ns,1
oit_resolver,power_mw,243.114
oit_resolver,setup_slack_ns,0.024018
oit_resolver,synth_cells,4530
oit_resolver,timed_endpoints,10098
oit_resolver,wire_length_um,270859
oit_resolver-b,bench_append_cycles,1024
oit_resolver-b,bench_append_repeat_cycles,1024
oit_resolver-b,bench_drop_count_layers,4095
oit_resolver-b,bench_drop_count_step,4095
oit_resolver-b,bench_tile_cycles,4144
oit_resolver-b,cell_area_um2,1513.83
oit_resolver-b,core_area_um2,90965.2
oit_resolver-b,die_area_um2,92587.6
oit_resolver-b,excepted_endpoints,224
oit_resolver-b,exceptions,16
oit_resolver-b,hold_slack_ns,0.004633
oit_resolver-b,max_delays_ns,11
oit_resolver-b,period_ns,1
oit_resolver-b,power_mw,243.159
oit_resolver-b,setup_slack_ns,0.028816
oit_resolver-b,synth_cells,4636
oit_resolver-b,timed_endpoints,10154
oit_resolver-b,wire_length_um,272969
oit_resolver-eco2,bench_append_cycles,1024
oit_resolver-eco2,bench_drop_count_layers,4095
oit_resolver-eco2,bench_drop_count_step,4095
oit_resolver-eco2,bench_tile_cycles,4143
oit_resolver-eco2,cell_area_um2,1513.83
oit_resolver-eco2,core_area_um2,90965.2
oit_resolver-eco2,die_area_um2,92587.6
oit_resolver-eco2,excepted_endpoints,224
oit_resolver-eco2,exceptions,16
oit_resolver-eco2,hold_slack_ns,0.004633
oit_resolver-eco2,max_delays_ns,11
oit_resolver-eco2,period_ns,1
oit_resolver-eco2,power_mw,243.144
oit_resolver-eco2,setup_slack_ns,0.028816
oit_resolver-eco2,synth_cells,4636
oit_resolver-eco2,timed_endpoints,10154
oit_resolver-eco2,wire_length_um,272969
oit_sort,bench_append_cycles,1024
oit_sort,bench_tile_cycles,4143
oit_sort,cell_area_um2,6968.7
oit_sort,core_area_um2,12748.5
oit_sort,die_area_um2,13247.7
oit_sort,excepted_endpoints,0
oit_sort,exceptions,4
oit_sort,hold_slack_ns,0.005348
oit_sort,period_ns,1
oit_sort,power_mw,7.30405
oit_sort,setup_slack_ns,0.00342
oit_sort,synth_cells,46118
oit_sort,timed_endpoints,24740
oit_sort,wire_length_um,270422
