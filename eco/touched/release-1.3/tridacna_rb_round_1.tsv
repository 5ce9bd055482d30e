instance	actions	master_before	master_after	moved_um
ack_data_q\[18\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[19\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[23\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[26\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
ack_data_q\[29\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
ack_data_q\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
hold7668	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold7669	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold8011	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold8013	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold8033	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer280	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer956	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
u_egress.line_data\[2\]\[12\]$_DFF_P_	swapped	SDFHx4_ASAP7_75t_R	SDFHx4_ASAP7_75t_L	0.000
