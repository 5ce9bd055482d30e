instance	actions	master_before	master_after	moved_um
_10049_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_10055_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
