instance	actions	master_before	master_after	moved_um
u_sequencer.length_value\[4\]\[2\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
