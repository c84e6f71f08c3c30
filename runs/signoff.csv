name,figure,value
fme_engine,bench_cycles_per_candidate,30.12
fme_engine,cell_area_um2,8171.61
fme_engine,core_area_um2,31288.3
fme_engine,die_area_um2,32148.8
fme_engine,excepted_endpoints,192
fme_engine,exceptions,10
fme_engine,hold_slack_ns,0.003841
fme_engine,max_delays_ns,0.8888
fme_engine,period_ns,0.8888
fme_engine,power_mw,70.093
fme_engine,setup_slack_ns,0.016098
fme_engine,synth_cells,45708
fme_engine,timed_endpoints,43392
fme_engine,wire_length_um,351198
fme_engine-eco,bench_cycles_per_candidate,30.12
fme_engine-eco,cell_area_um2,8171.61
fme_engine-eco,core_area_um2,31288.3
fme_engine-eco,die_area_um2,32148.8
fme_engine-eco,excepted_endpoints,192
fme_engine-eco,exceptions,10
fme_engine-eco,hold_slack_ns,0.003837
fme_engine-eco,max_delays_ns,0.8888
fme_engine-eco,period_ns,0.8888
fme_engine-eco,power_mw,70.0934
fme_engine-eco,setup_slack_ns,0.016099
fme_engine-eco,synth_cells,45705
fme_engine-eco,timed_endpoints,43392
fme_engine-eco,wire_length_um,351641
fme_unit,bench_cycles_per_block,120.6
fme_unit,cell_area_um2,1735.88
fme_unit,core_area_um2,15551.9
fme_unit,die_area_um2,151571
fme_unit,excepted_endpoints,706
fme_unit,exceptions,10
fme_unit,hold_slack_ns,0.004548
fme_unit,max_delays_ns,0.8888
fme_unit,period_ns,0.8888
fme_unit,power_mw,283.31
fme_unit,setup_slack_ns,0.047866
fme_unit,synth_cells,6602
fme_unit,timed_endpoints,13280
fme_unit,wire_length_um,251817
fme_unit-eco,bench_cycles_per_block,120.6
fme_unit-eco,cell_area_um2,1735.88
fme_unit-eco,core_area_um2,15551.9
fme_unit-eco,die_area_um2,151571
fme_unit-eco,excepted_endpoints,706
fme_unit-eco,exceptions,10
fme_unit-eco,hold_slack_ns,0.004527
fme_unit-eco,max_delays_ns,0.8888
fme_unit-eco,period_ns,0.8888
fme_unit-eco,power_mw,283.313
fme_unit-eco,setup_slack_ns,0.047865
fme_unit-eco,synth_cells,6678
fme_unit-eco,timed_endpoints,13280
fme_unit-eco,wire_length_um,251983
