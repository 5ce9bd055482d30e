instance	actions	master_before	master_after	moved_um
hold7747	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold7976	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7982	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.000
hold7989	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold7991	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold8013	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold8014	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold8015	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold_b08463	added		BUFx2_ASAP7_75t_L	0.000
hold_b08464	added		BUFx2_ASAP7_75t_L	0.000
hold_b08465	added		BUFx2_ASAP7_75t_L	0.000
hold_b08466	added		BUFx2_ASAP7_75t_L	0.000
input1131	resized,moved	BUFx2_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL	0.216
rebuffer419	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer420	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer495	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer496	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
