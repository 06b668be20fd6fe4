name,figure,value
gpe_lane,bench_calib_load_chain_large_steps_cycles,60
gpe_lane,bench_calib_load_chain_small_steps_cycles,30
gpe_lane,bench_frame_load_chain_large_steps_cycles,72
gpe_lane,bench_frame_load_chain_small_steps_cycles,64
gpe_lane,bench_full_rate_after_2_holds_above_three_eighths_cycles,1
gpe_lane,bench_full_rate_after_2_holds_below_octant_cycles,1
gpe_lane,bench_full_rate_after_2_holds_octant_cycles,1
gpe_lane,bench_full_rate_after_2_holds_quarter_cycles,0
gpe_lane,bench_full_rate_after_2_holds_seven_sixteenths_cycles,1
gpe_lane,bench_full_rate_after_2_holds_three_eighths_cycles,0
gpe_lane,bench_full_rate_after_3_holds_above_three_eighths_cycles,2
gpe_lane,bench_full_rate_after_3_holds_below_octant_cycles,2
gpe_lane,bench_full_rate_after_3_holds_octant_cycles,2
gpe_lane,bench_full_rate_after_3_holds_quarter_cycles,0
gpe_lane,bench_full_rate_after_3_holds_seven_sixteenths_cycles,2
gpe_lane,bench_full_rate_after_3_holds_three_eighths_cycles,1
gpe_lane,bench_gate_rate_mgps,900.1
gpe_lane,bench_ready_low_two_qubit_1_4_octant_cycles,31
gpe_lane,bench_ready_low_two_qubit_1_4_one_cycles,2
gpe_lane,bench_ready_low_z_1_6_octant_cycles,41
gpe_lane,bench_ready_low_z_1_6_one_cycles,0
gpe_lane,bench_ready_low_z_1_7_octant_cycles,48
gpe_lane,bench_ready_low_z_1_7_one_cycles,1
gpe_lane,bench_ready_low_z_1_8_octant_cycles,55
gpe_lane,bench_ready_low_z_1_8_one_cycles,5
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
vinca_gpe,bench_calib_load_chain_large_steps_cycles,60
vinca_gpe,bench_calib_load_chain_small_steps_cycles,30
vinca_gpe,bench_frame_load_chain_large_steps_cycles,72
vinca_gpe,bench_frame_load_chain_small_steps_cycles,64
vinca_gpe,bench_full_rate_after_2_holds_above_three_eighths_cycles,1
vinca_gpe,bench_full_rate_after_2_holds_below_octant_cycles,1
vinca_gpe,bench_full_rate_after_2_holds_octant_cycles,1
vinca_gpe,bench_full_rate_after_2_holds_quarter_cycles,0
vinca_gpe,bench_full_rate_after_2_holds_seven_sixteenths_cycles,1
vinca_gpe,bench_full_rate_after_2_holds_three_eighths_cycles,0
vinca_gpe,bench_full_rate_after_3_holds_above_three_eighths_cycles,2
vinca_gpe,bench_full_rate_after_3_holds_below_octant_cycles,2
vinca_gpe,bench_full_rate_after_3_holds_octant_cycles,2
vinca_gpe,bench_full_rate_after_3_holds_quarter_cycles,0
vinca_gpe,bench_full_rate_after_3_holds_seven_sixteenths_cycles,2
vinca_gpe,bench_full_rate_after_3_holds_three_eighths_cycles,1
vinca_gpe,bench_gate_rate_mgps,900.1
vinca_gpe,bench_ready_low_two_qubit_1_4_octant_cycles,31
vinca_gpe,bench_ready_low_two_qubit_1_4_one_cycles,2
vinca_gpe,bench_ready_low_z_1_6_octant_cycles,41
vinca_gpe,bench_ready_low_z_1_6_one_cycles,0
vinca_gpe,bench_ready_low_z_1_7_octant_cycles,48
vinca_gpe,bench_ready_low_z_1_7_one_cycles,1
vinca_gpe,bench_ready_low_z_1_8_octant_cycles,55
vinca_gpe,bench_ready_low_z_1_8_one_cycles,5
vinca_gpe,cell_area_um2,4351.21
vinca_gpe,core_area_um2,61033
vinca_gpe,die_area_um2,61600.5
vinca_gpe,excepted_endpoints,44
vinca_gpe,exceptions,6
vinca_gpe,hold_slack_ns,0.012015
vinca_gpe,max_delays_ns,1
vinca_gpe,period_ns,1.111
vinca_gpe,power_mw,64.4751
vinca_gpe,setup_slack_ns,0.088494
vinca_gpe,synth_cells,21792
vinca_gpe,timed_endpoints,33468
vinca_gpe,wire_length_um,291321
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
