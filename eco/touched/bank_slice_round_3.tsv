instance	actions	master_before	master_after	moved_um
_10117_	swapped	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_L	0.000
_10131_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_10138_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
hold_b019174	added		BUFx2_ASAP7_75t_L	0.000
output3860	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1143	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer261	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
