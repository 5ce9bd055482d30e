instance	actions	master_before	master_after	moved_um
hold7512	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer341	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer342	resized	BUFx10_ASAP7_75t_R	BUFx6f_ASAP7_75t_L	0.000
