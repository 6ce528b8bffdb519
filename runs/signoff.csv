name,figure,value
addax_mep,bench_passthrough_cycles,3
addax_mep,bench_segment_cycles,7488
addax_mep,cell_area_um2,2.1036e+06
addax_mep,core_area_um2,5.41858e+06
addax_mep,die_area_um2,5.62242e+06
addax_mep,excepted_endpoints,688
addax_mep,exceptions,12
addax_mep,hold_slack_ns,0.100247
addax_mep,max_delays_ns,8
addax_mep,period_ns,8
addax_mep,power_mw,106.268
addax_mep,setup_slack_ns,0.648661
addax_mep,synth_cells,95685
addax_mep,timed_endpoints,77095
addax_mep,wire_length_um,6.69032e+06
addax_mep_density,bench_passthrough_cycles,3
addax_mep_density,bench_segment_cycles,7488
addax_mep_density,cell_area_um2,2.1036e+06
addax_mep_density,core_area_um2,5.41858e+06
addax_mep_density,die_area_um2,5.62242e+06
addax_mep_density,excepted_endpoints,688
addax_mep_density,exceptions,12
addax_mep_density,hold_slack_ns,0.100247
addax_mep_density,max_delays_ns,8
addax_mep_density,period_ns,8
addax_mep_density,power_mw,106.268
addax_mep_density,setup_slack_ns,0.648661
addax_mep_density,synth_cells,95685
addax_mep_density,timed_endpoints,77095
addax_mep_density,wire_length_um,6.69032e+06
addax_mep_eco,bench_passthrough_cycles,3
addax_mep_eco,bench_segment_cycles,7488
addax_mep_eco,cell_area_um2,2.12839e+06
addax_mep_eco,core_area_um2,5.4749e+06
addax_mep_eco,die_area_um2,5.67642e+06
addax_mep_eco,excepted_endpoints,684
addax_mep_eco,exceptions,13
addax_mep_eco,hold_slack_ns,0.093952
addax_mep_eco,max_delays_ns,8
addax_mep_eco,period_ns,8
addax_mep_eco,power_mw,106.417
addax_mep_eco,setup_slack_ns,0.711942
addax_mep_eco,synth_cells,97718
addax_mep_eco,timed_endpoints,77996
addax_mep_eco,wire_length_um,6.68354e+06
addax_mep_eco_density,bench_passthrough_cycles,3
addax_mep_eco_density,bench_segment_cycles,7488
addax_mep_eco_density,cell_area_um2,2.12839e+06
addax_mep_eco_density,core_area_um2,5.4749e+06
addax_mep_eco_density,die_area_um2,5.67642e+06
addax_mep_eco_density,excepted_endpoints,684
addax_mep_eco_density,exceptions,13
addax_mep_eco_density,hold_slack_ns,0.093952
addax_mep_eco_density,max_delays_ns,8
addax_mep_eco_density,period_ns,8
addax_mep_eco_density,power_mw,106.417
addax_mep_eco_density,setup_slack_ns,0.711942
addax_mep_eco_density,synth_cells,97718
addax_mep_eco_density,timed_endpoints,77996
addax_mep_eco_density,wire_length_um,6.68354e+06
addax_pair,bench_pair_passthrough_cycles,6
addax_pair,cell_area_um2,6455.64
addax_pair,core_area_um2,1.17475e+07
addax_pair,die_area_um2,1.18008e+07
addax_pair,excepted_endpoints,8
addax_pair,exceptions,7
addax_pair,hold_slack_ns,0.162873
addax_pair,max_delays_ns,13.103
addax_pair,period_ns,8
addax_pair,power_mw,212.822
addax_pair,setup_slack_ns,0.852094
addax_pair,synth_cells,0
addax_pair,timed_endpoints,828
addax_pair,wire_length_um,27369.5
