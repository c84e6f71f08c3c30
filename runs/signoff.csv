name,figure,value
fme_engine,bench_cycles_per_candidate,30.12
fme_engine,cell_area_um2,8278.12
fme_engine,core_area_um2,31288.3
fme_engine,die_area_um2,32148.8
fme_engine,excepted_endpoints,192
fme_engine,exceptions,10
fme_engine,hold_slack_ns,0.004569
fme_engine,max_delays_ns,0.8888
fme_engine,period_ns,0.8888
fme_engine,power_mw,70.2675
fme_engine,setup_slack_ns,0.110957
fme_engine,synth_cells,46557
fme_engine,timed_endpoints,43392
fme_engine,wire_length_um,351252
fme_engine-eco,bench_cycles_per_candidate,30.12
fme_engine-eco,cell_area_um2,8278.12
fme_engine-eco,core_area_um2,31288.3
fme_engine-eco,die_area_um2,32148.8
fme_engine-eco,excepted_endpoints,196
fme_engine-eco,exceptions,10
fme_engine-eco,hold_slack_ns,0.004569
fme_engine-eco,max_delays_ns,0.8888
fme_engine-eco,period_ns,0.8888
fme_engine-eco,power_mw,70.2677
fme_engine-eco,setup_slack_ns,0.110957
fme_engine-eco,synth_cells,46513
fme_engine-eco,timed_endpoints,43398
fme_engine-eco,wire_length_um,351467
fme_engine_1250,bench_cycles_per_candidate,30.12
fme_engine_1250,cell_area_um2,8278.12
fme_engine_1250,core_area_um2,31288.3
fme_engine_1250,die_area_um2,32148.8
fme_engine_1250,excepted_endpoints,192
fme_engine_1250,exceptions,10
fme_engine_1250,hold_slack_ns,0.004569
fme_engine_1250,max_delays_ns,0.8
fme_engine_1250,period_ns,0.8
fme_engine_1250,power_mw,77.8275
fme_engine_1250,setup_slack_ns,0.022157
fme_engine_1250,synth_cells,46557
fme_engine_1250,timed_endpoints,43392
fme_engine_1250,wire_length_um,351252
fme_engine_1250-eco,bench_cycles_per_candidate,30.12
fme_engine_1250-eco,cell_area_um2,8278.12
fme_engine_1250-eco,core_area_um2,31288.3
fme_engine_1250-eco,die_area_um2,32148.8
fme_engine_1250-eco,excepted_endpoints,196
fme_engine_1250-eco,exceptions,10
fme_engine_1250-eco,hold_slack_ns,0.004569
fme_engine_1250-eco,max_delays_ns,0.8
fme_engine_1250-eco,period_ns,0.8
fme_engine_1250-eco,power_mw,77.8278
fme_engine_1250-eco,setup_slack_ns,0.022157
fme_engine_1250-eco,synth_cells,46513
fme_engine_1250-eco,timed_endpoints,43398
fme_engine_1250-eco,wire_length_um,351467
fme_unit,bench_cycles_per_block,120.6
fme_unit,cell_area_um2,1693.6
fme_unit,core_area_um2,15551.9
fme_unit,die_area_um2,151571
fme_unit,excepted_endpoints,706
fme_unit,exceptions,10
fme_unit,hold_slack_ns,0.006441
fme_unit,max_delays_ns,0.8888
fme_unit,period_ns,0.8888
fme_unit,power_mw,284.089
fme_unit,setup_slack_ns,0.13062
fme_unit,synth_cells,6618
fme_unit,timed_endpoints,13280
fme_unit,wire_length_um,250976
fme_unit-eco,bench_cycles_per_block,120.6
fme_unit-eco,cell_area_um2,1693.6
fme_unit-eco,core_area_um2,15551.9
fme_unit-eco,die_area_um2,151571
fme_unit-eco,excepted_endpoints,706
fme_unit-eco,exceptions,10
fme_unit-eco,hold_slack_ns,0.006441
fme_unit-eco,max_delays_ns,0.8888
fme_unit-eco,period_ns,0.8888
fme_unit-eco,power_mw,284.09
fme_unit-eco,setup_slack_ns,0.13062
fme_unit-eco,synth_cells,6728
fme_unit-eco,timed_endpoints,13280
fme_unit-eco,wire_length_um,251004
fme_unit_1250,bench_cycles_per_block,120.6
fme_unit_1250,cell_area_um2,1693.6
fme_unit_1250,core_area_um2,15551.9
fme_unit_1250,die_area_um2,151571
fme_unit_1250,excepted_endpoints,706
fme_unit_1250,exceptions,10
fme_unit_1250,hold_slack_ns,0.006441
fme_unit_1250,max_delays_ns,0.8
fme_unit_1250,period_ns,0.8
fme_unit_1250,power_mw,314.622
fme_unit_1250,setup_slack_ns,0.04182
fme_unit_1250,synth_cells,6618
fme_unit_1250,timed_endpoints,13280
fme_unit_1250,wire_length_um,250976
fme_unit_1250-eco,bench_cycles_per_block,120.6
fme_unit_1250-eco,cell_area_um2,1693.6
fme_unit_1250-eco,core_area_um2,15551.9
fme_unit_1250-eco,die_area_um2,151571
fme_unit_1250-eco,excepted_endpoints,706
fme_unit_1250-eco,exceptions,10
fme_unit_1250-eco,hold_slack_ns,0.006441
fme_unit_1250-eco,max_delays_ns,0.8
fme_unit_1250-eco,period_ns,0.8
fme_unit_1250-eco,power_mw,314.623
fme_unit_1250-eco,setup_slack_ns,0.04182
fme_unit_1250-eco,synth_cells,6728
fme_unit_1250-eco,timed_endpoints,13280
fme_unit_1250-eco,wire_length_um,251004
