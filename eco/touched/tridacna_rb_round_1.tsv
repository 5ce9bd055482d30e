instance	actions	master_before	master_after	moved_um
_17976_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_17977_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_17978_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_17984_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_17987_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
ack_data_q\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
ack_data_q\[14\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[15\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[21\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
ack_data_q\[23\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
ack_data_q\[24\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[25\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[29\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
hold8111	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
load_slew3031	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
load_slew3037	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
load_slew3043	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
load_slew3045	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
load_slew3049	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1014	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer290	resized	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_SL	0.000
rebuffer313	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer324	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer380	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
