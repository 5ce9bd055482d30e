instance	actions	master_before	master_after	moved_um
rebuffer249	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer273	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
