instance	actions	master_before	master_after	moved_um
u_sequencer.length_value\[3\]\[5\]\[9\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
