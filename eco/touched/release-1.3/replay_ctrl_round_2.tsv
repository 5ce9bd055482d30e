instance	actions	master_before	master_after	moved_um
rebuffer44748	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
remap21145	swapped	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_L	0.000
remap29356	swapped	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_L	0.000
u_ack.entry_nack\[1\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
