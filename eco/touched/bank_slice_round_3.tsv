instance	actions	master_before	master_after	moved_um
_10055_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
hold13726	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
