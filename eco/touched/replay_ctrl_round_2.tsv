instance	actions	master_before	master_after	moved_um
_071022_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer10161	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer43589	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap15791	resized,moved	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	1.620
u_sequencer.length_value\[3\]\[5\]\[1\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
