name,figure,value
ism_lane,bench_cycles_per_container,256
ism_lane,cell_area_um2,6995.59
ism_lane,core_area_um2,26825.2
ism_lane,die_area_um2,26939.3
ism_lane,excepted_endpoints,0
ism_lane,exceptions,2
ism_lane,hold_slack_ns,0.010127
ism_lane,period_ns,1
ism_lane,power_mw,86.342
ism_lane,setup_slack_ns,0.010227
ism_lane,synth_cells,43652
ism_lane,timed_endpoints,31944
ism_lane,wire_length_um,679106
ism_lane_eco,bench_cycles_per_container,256
ism_lane_eco,cell_area_um2,7010.75
ism_lane_eco,core_area_um2,26825.2
ism_lane_eco,die_area_um2,26939.3
ism_lane_eco,excepted_endpoints,0
ism_lane_eco,exceptions,2
ism_lane_eco,hold_slack_ns,0.005772
ism_lane_eco,period_ns,0.952
ism_lane_eco,power_mw,88.2866
ism_lane_eco,setup_slack_ns,0.020402
ism_lane_eco,synth_cells,43652
ism_lane_eco,timed_endpoints,31944
ism_lane_eco,wire_length_um,675071
roatan_ism,bench_cycles_per_container,257.84
roatan_ism,cell_area_um2,11088.2
roatan_ism,core_area_um2,241449
roatan_ism,die_area_um2,241635
roatan_ism,excepted_endpoints,866
roatan_ism,exceptions,20
roatan_ism,hold_slack_ns,-0.034919
roatan_ism,max_delays_ns,15
roatan_ism,period_ns,1
roatan_ism,power_mw,393.933
roatan_ism,setup_slack_ns,-0.947243
roatan_ism,synth_cells,64785
roatan_ism,timed_endpoints,51052
roatan_ism,wire_length_um,1.49033e+06
