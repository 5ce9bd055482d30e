instance	actions	master_before	master_after	moved_um
_08801_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_09112_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.000
_09132_	resized	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.000
_10026_	swapped	AND3x1_ASAP7_75t_R	AND3x1_ASAP7_75t_L	0.000
hold15432	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold17005	added		BUFx2_ASAP7_75t_R	0.000
hold4687	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
hold4688	moved	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.054
hold4689	moved	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.054
hold_b017006	added		BUFx2_ASAP7_75t_L	0.000
hold_b017007	added		BUFx2_ASAP7_75t_L	0.000
hold_b017008	added		BUFx2_ASAP7_75t_L	0.000
hold_b017011	added		BUFx2_ASAP7_75t_L	0.000
