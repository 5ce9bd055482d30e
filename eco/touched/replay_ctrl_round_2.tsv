instance	actions	master_before	master_after	moved_um
_066143_	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.540
rebuffer25406	resized	BUFx12f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
