name,figure,value
bank_slice,bench_cycles,5320
bank_slice,bench_in_cells_per_kcycle,1000
bank_slice,bench_out_cells_per_kcycle,1000
bank_slice,bench_window_end_ns,4806.16
bank_slice,bench_window_start_ns,886.165
bank_slice,cell_area_um2,1815.18
bank_slice,core_area_um2,8461.07
bank_slice,die_area_um2,15342.2
bank_slice,excepted_endpoints,0
bank_slice,exceptions,5
bank_slice,hold_slack_ns,0.00619
bank_slice,period_ns,0.98
bank_slice,power_mw,32.2695
bank_slice,setup_slack_ns,0.009132
bank_slice,synth_cells,7088
bank_slice,timed_endpoints,16539
bank_slice,wire_length_um,216674
bank_slice_b0,bench_cycles,5320
bank_slice_b0,bench_in_cells_per_kcycle,1000
bank_slice_b0,bench_out_cells_per_kcycle,1000
bank_slice_b0,bench_window_end_ns,4806.16
bank_slice_b0,bench_window_start_ns,886.165
bank_slice_b0,cell_area_um2,1815.18
bank_slice_b0,cells_touched,29
bank_slice_b0,core_area_um2,8461.07
bank_slice_b0,die_area_um2,15342.2
bank_slice_b0,excepted_endpoints,0
bank_slice_b0,exceptions,5
bank_slice_b0,hold_slack_ns,0.00619
bank_slice_b0,period_ns,0.941
bank_slice_b0,power_mw,33.2212
bank_slice_b0,setup_slack_ns,0.00844
bank_slice_b0,synth_cells,7088
bank_slice_b0,timed_endpoints,16539
bank_slice_b0,wire_length_um,216675
replay_ctrl,bench_cycles,5320
replay_ctrl,bench_in_cells_per_kcycle,1000
replay_ctrl,bench_out_cells_per_kcycle,1000
replay_ctrl,bench_window_end_ns,4806.16
replay_ctrl,bench_window_start_ns,886.165
replay_ctrl,cell_area_um2,8273.42
replay_ctrl,core_area_um2,18365.3
replay_ctrl,die_area_um2,19283.4
replay_ctrl,excepted_endpoints,0
replay_ctrl,exceptions,5
replay_ctrl,hold_slack_ns,0.005233
replay_ctrl,period_ns,0.98
replay_ctrl,power_mw,45.8083
replay_ctrl,setup_slack_ns,0.016597
replay_ctrl,synth_cells,47487
replay_ctrl,timed_endpoints,54726
replay_ctrl,wire_length_um,648525
replay_ctrl_b0,bench_cycles,5320
replay_ctrl_b0,bench_in_cells_per_kcycle,1000
replay_ctrl_b0,bench_out_cells_per_kcycle,1000
replay_ctrl_b0,bench_window_end_ns,4806.16
replay_ctrl_b0,bench_window_start_ns,886.165
replay_ctrl_b0,cell_area_um2,8293.02
replay_ctrl_b0,cells_touched,1656
replay_ctrl_b0,core_area_um2,18365.3
replay_ctrl_b0,die_area_um2,19283.4
replay_ctrl_b0,excepted_endpoints,0
replay_ctrl_b0,exceptions,5
replay_ctrl_b0,hold_slack_ns,0.005227
replay_ctrl_b0,period_ns,0.941
replay_ctrl_b0,power_mw,47.3517
replay_ctrl_b0,setup_slack_ns,0.003931
replay_ctrl_b0,synth_cells,47487
replay_ctrl_b0,timed_endpoints,54726
replay_ctrl_b0,wire_length_um,649092
tridacna_rb,bench_cycles,5320
tridacna_rb,bench_in_cells_per_kcycle,1000
tridacna_rb,bench_out_cells_per_kcycle,1000
tridacna_rb,bench_window_end_ns,4806.16
tridacna_rb,bench_window_start_ns,886.165
tridacna_rb,cell_area_um2,3334.17
tridacna_rb,core_area_um2,120063
tridacna_rb,die_area_um2,121684
tridacna_rb,excepted_endpoints,36
tridacna_rb,exceptions,7
tridacna_rb,hold_slack_ns,0.004535
tridacna_rb,max_delays_ns,2.99
tridacna_rb,period_ns,0.98
tridacna_rb,power_mw,184.796
tridacna_rb,setup_slack_ns,0.01818
tridacna_rb,synth_cells,12807
tridacna_rb,timed_endpoints,53023
tridacna_rb,wire_length_um,202108
tridacna_rb_b0,bench_cycles,5320
tridacna_rb_b0,bench_in_cells_per_kcycle,1000
tridacna_rb_b0,bench_out_cells_per_kcycle,1000
tridacna_rb_b0,bench_window_end_ns,4806.16
tridacna_rb_b0,bench_window_start_ns,886.165
tridacna_rb_b0,cell_area_um2,3334.15
tridacna_rb_b0,cells_touched,25
tridacna_rb_b0,core_area_um2,120063
tridacna_rb_b0,die_area_um2,121684
tridacna_rb_b0,excepted_endpoints,36
tridacna_rb_b0,exceptions,7
tridacna_rb_b0,hold_slack_ns,0.004535
tridacna_rb_b0,max_delays_ns,2.97
tridacna_rb_b0,period_ns,0.941
tridacna_rb_b0,power_mw,190.546
tridacna_rb_b0,setup_slack_ns,0.048913
tridacna_rb_b0,synth_cells,12807
tridacna_rb_b0,timed_endpoints,53023
tridacna_rb_b0,wire_length_um,202108
