name,figure,value
gpe_lane,bench_gate_rate_mgps,900.1
gpe_lane,cell_area_um2,3282.42
gpe_lane,core_area_um2,5238.13
gpe_lane,die_area_um2,5395.77
gpe_lane,excepted_endpoints,504
gpe_lane,exceptions,14
gpe_lane,hold_slack_ns,0.010678
gpe_lane,max_delays_ns,1
gpe_lane,period_ns,1.111
gpe_lane,power_mw,2.11071
gpe_lane,setup_slack_ns,0.075846
gpe_lane,synth_cells,17710
gpe_lane,timed_endpoints,17394
gpe_lane,wire_length_um,132625
vinca_gpe,bench_gate_rate_mgps,900.1
vinca_gpe,cell_area_um2,4371.86
vinca_gpe,core_area_um2,61033
vinca_gpe,die_area_um2,61600.5
vinca_gpe,excepted_endpoints,44
vinca_gpe,exceptions,6
vinca_gpe,hold_slack_ns,0.011915
vinca_gpe,max_delays_ns,1
vinca_gpe,period_ns,1.111
vinca_gpe,power_mw,64.4811
vinca_gpe,setup_slack_ns,0.07015
vinca_gpe,synth_cells,21860
vinca_gpe,timed_endpoints,33468
vinca_gpe,wire_length_um,292095
vinca_gpe_eco,bench_gate_rate_mgps,900.1
vinca_gpe_eco,cell_area_um2,4741.71
vinca_gpe_eco,core_area_um2,61033
vinca_gpe_eco,die_area_um2,61600.5
vinca_gpe_eco,excepted_endpoints,44
vinca_gpe_eco,exceptions,6
vinca_gpe_eco,hold_slack_ns,0.014972
vinca_gpe_eco,max_delays_ns,1
vinca_gpe_eco,period_ns,1.111
vinca_gpe_eco,power_mw,64.8512
vinca_gpe_eco,setup_slack_ns,0.054143
vinca_gpe_eco,synth_cells,21842
vinca_gpe_eco,timed_endpoints,34348
vinca_gpe_eco,wire_length_um,326422
vinca_gpe_rev2,bench_gate_rate_mgps,900.1
vinca_gpe_rev2,cell_area_um2,4292.02
vinca_gpe_rev2,core_area_um2,61033
vinca_gpe_rev2,die_area_um2,61600.5
vinca_gpe_rev2,excepted_endpoints,44
vinca_gpe_rev2,exceptions,6
vinca_gpe_rev2,hold_slack_ns,0.012005
vinca_gpe_rev2,max_delays_ns,1
vinca_gpe_rev2,period_ns,1.111
vinca_gpe_rev2,power_mw,64.4346
vinca_gpe_rev2,setup_slack_ns,0.11831
vinca_gpe_rev2,synth_cells,21842
vinca_gpe_rev2,timed_endpoints,34352
vinca_gpe_rev2,wire_length_um,295504
vinca_gpe_rev2_eco,bench_gate_rate_mgps,900.1
vinca_gpe_rev2_eco,cell_area_um2,4292.02
vinca_gpe_rev2_eco,core_area_um2,61033
vinca_gpe_rev2_eco,die_area_um2,61600.5
vinca_gpe_rev2_eco,excepted_endpoints,44
vinca_gpe_rev2_eco,exceptions,6
vinca_gpe_rev2_eco,hold_slack_ns,0.012005
vinca_gpe_rev2_eco,max_delays_ns,1
vinca_gpe_rev2_eco,period_ns,1.111
vinca_gpe_rev2_eco,power_mw,64.4296
vinca_gpe_rev2_eco,setup_slack_ns,0.11831
vinca_gpe_rev2_eco,synth_cells,21692
vinca_gpe_rev2_eco,timed_endpoints,34354
vinca_gpe_rev2_eco,wire_length_um,295618
