instance	actions	master_before	master_after	moved_um
hold_b017387	added		BUFx2_ASAP7_75t_L	0.000
