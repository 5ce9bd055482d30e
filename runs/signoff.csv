name,figure,value
bank_slice,bench_cycles,5316
bank_slice,bench_in_cells_per_kcycle,1000
bank_slice,bench_out_cells_per_kcycle,1000
bank_slice,bench_window_end_ns,4802.24
bank_slice,bench_window_start_ns,882.245
bank_slice,cell_area_um2,1950.32
bank_slice,core_area_um2,8461.07
bank_slice,die_area_um2,15342.2
bank_slice,excepted_endpoints,0
bank_slice,exceptions,6
bank_slice,hold_slack_ns,4.7e-05
bank_slice,period_ns,0.98
bank_slice,power_mw,32.8922
bank_slice,setup_slack_ns,0.015901
bank_slice,synth_cells,7088
bank_slice,timed_endpoints,14922
bank_slice,wire_length_um,221624
bank_slice_b0,bench_cycles,5316
bank_slice_b0,bench_in_cells_per_kcycle,1000
bank_slice_b0,bench_out_cells_per_kcycle,1000
bank_slice_b0,bench_window_end_ns,4802.24
bank_slice_b0,bench_window_start_ns,882.245
bank_slice_b0,cell_area_um2,1949.59
bank_slice_b0,cells_touched,382
bank_slice_b0,core_area_um2,8461.07
bank_slice_b0,die_area_um2,15342.2
bank_slice_b0,excepted_endpoints,0
bank_slice_b0,exceptions,6
bank_slice_b0,hold_slack_ns,0.007036
bank_slice_b0,period_ns,0.941
bank_slice_b0,power_mw,33.8762
bank_slice_b0,setup_slack_ns,0.017453
bank_slice_b0,synth_cells,7088
bank_slice_b0,timed_endpoints,14922
bank_slice_b0,wire_length_um,222074
replay_ctrl,bench_cycles,5316
replay_ctrl,bench_in_cells_per_kcycle,1000
replay_ctrl,bench_out_cells_per_kcycle,1000
replay_ctrl,bench_window_end_ns,4802.24
replay_ctrl,bench_window_start_ns,882.245
replay_ctrl,cell_area_um2,8207.39
replay_ctrl,core_area_um2,18365.3
replay_ctrl,die_area_um2,19283.4
replay_ctrl,excepted_endpoints,0
replay_ctrl,exceptions,6
replay_ctrl,hold_slack_ns,0.003484
replay_ctrl,period_ns,0.98
replay_ctrl,power_mw,45.4319
replay_ctrl,setup_slack_ns,0.011822
replay_ctrl,synth_cells,47968
replay_ctrl,timed_endpoints,46836
replay_ctrl,wire_length_um,579560
replay_ctrl_b0,bench_cycles,5316
replay_ctrl_b0,bench_in_cells_per_kcycle,1000
replay_ctrl_b0,bench_out_cells_per_kcycle,1000
replay_ctrl_b0,bench_window_end_ns,4802.24
replay_ctrl_b0,bench_window_start_ns,882.245
replay_ctrl_b0,cell_area_um2,8208.44
replay_ctrl_b0,cells_touched,549
replay_ctrl_b0,core_area_um2,18365.3
replay_ctrl_b0,die_area_um2,19283.4
replay_ctrl_b0,excepted_endpoints,0
replay_ctrl_b0,exceptions,6
replay_ctrl_b0,hold_slack_ns,0.004058
replay_ctrl_b0,period_ns,0.941
replay_ctrl_b0,power_mw,46.933
replay_ctrl_b0,setup_slack_ns,0.001322
replay_ctrl_b0,synth_cells,47968
replay_ctrl_b0,timed_endpoints,46836
replay_ctrl_b0,wire_length_um,579480
tridacna_rb,bench_cycles,5316
tridacna_rb,bench_in_cells_per_kcycle,1000
tridacna_rb,bench_out_cells_per_kcycle,1000
tridacna_rb,bench_window_end_ns,4802.24
tridacna_rb,bench_window_start_ns,882.245
tridacna_rb,cell_area_um2,2902.63
tridacna_rb,core_area_um2,120063
tridacna_rb,die_area_um2,121684
tridacna_rb,excepted_endpoints,36
tridacna_rb,exceptions,8
tridacna_rb,hold_slack_ns,0.006979
tridacna_rb,max_delays_ns,2.99
tridacna_rb,period_ns,0.98
tridacna_rb,power_mw,185.909
tridacna_rb,setup_slack_ns,0.053387
tridacna_rb,synth_cells,9725
tridacna_rb,timed_endpoints,41346
tridacna_rb,wire_length_um,187375
tridacna_rb_b0,bench_cycles,5316
tridacna_rb_b0,bench_in_cells_per_kcycle,1000
tridacna_rb_b0,bench_out_cells_per_kcycle,1000
tridacna_rb_b0,bench_window_end_ns,4802.24
tridacna_rb_b0,bench_window_start_ns,882.245
tridacna_rb_b0,cell_area_um2,2902.63
tridacna_rb_b0,core_area_um2,120063
tridacna_rb_b0,die_area_um2,121684
tridacna_rb_b0,excepted_endpoints,36
tridacna_rb_b0,exceptions,8
tridacna_rb_b0,hold_slack_ns,0.006979
tridacna_rb_b0,max_delays_ns,2.97
tridacna_rb_b0,period_ns,0.941
tridacna_rb_b0,power_mw,191.705
tridacna_rb_b0,setup_slack_ns,0.035837
tridacna_rb_b0,synth_cells,9725
tridacna_rb_b0,timed_endpoints,41346
tridacna_rb_b0,wire_length_um,187375
