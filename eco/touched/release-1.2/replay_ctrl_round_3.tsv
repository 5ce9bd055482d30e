instance	actions	master_before	master_after	moved_um
remap57974	swapped	AOI221x1_ASAP7_75t_L	AOI221x1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[2\]\[5\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_first\[1\]\[3\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.position_second\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[9\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[4\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.position_second\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
