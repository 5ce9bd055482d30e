instance	actions	master_before	master_after	moved_um
_08572_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08614_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08626_	swapped	AND2x4_ASAP7_75t_L	AND2x4_ASAP7_75t_SL	0.000
_08681_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08684_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08687_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08703_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_08713_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_08745_	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
_09088_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09105_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_10146_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
hold16265	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16341	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16342	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16503	swapped	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_L	0.000
hold16518	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold16595	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold4736	swapped	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_L	0.000
rebuffer1119	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer1164	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1172	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1397	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1406	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer1435	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1447	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer973	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
u_write.write_data\[333\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[500\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
