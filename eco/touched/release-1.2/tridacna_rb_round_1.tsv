instance	actions	master_before	master_after	moved_um
_17977_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_17992_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
ack_data_q\[10\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	1.404
hold6965	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6966	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6967	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7342	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer312	resized	BUFx2_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL	0.000
rebuffer421	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.054
rebuffer432	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
remap3295	swapped	AO22x1_ASAP7_75t_R	AO22x1_ASAP7_75t_L	0.000
remap3298	swapped	AO22x1_ASAP7_75t_R	AO22x1_ASAP7_75t_SL	0.000
