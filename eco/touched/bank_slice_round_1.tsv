instance	actions	master_before	master_after	moved_um
_08274_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_08930_	swapped	AO332x2_ASAP7_75t_L	AO332x2_ASAP7_75t_SL	0.000
_09324_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_09467_	resized	AO32x1_ASAP7_75t_R	AO32x2_ASAP7_75t_R	0.000
_09637_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_09835_	resized	AO32x1_ASAP7_75t_R	AO32x2_ASAP7_75t_R	0.000
_09909_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_09913_	resized	AO32x1_ASAP7_75t_L	AO32x2_ASAP7_75t_L	0.000
hold12434	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12785	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12807	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12822	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12848	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13001	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13111	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13163	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13189	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13591	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13674	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.054
hold13684	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14286	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14478	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.000
hold14512	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold14516	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6567	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6906	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6907	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7152	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7153	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7199	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7826	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7827	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7862	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7863	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold7885	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.000
hold7890	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.000
output3213	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3226	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3239	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3243	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer14185	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer1488	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1573	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer2061	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer2062	swapped	INVx2_ASAP7_75t_R	INVx2_ASAP7_75t_L	0.000
rebuffer2065	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4513	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4523	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4534	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer816	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
u_read.rd_out_data\[238\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[250\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[252\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[254\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[262\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_read.rd_out_data\[270\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[280\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[309\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[318\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[139\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_write.write_data\[159\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[166\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[205\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[254\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[268\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[303\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[371\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[380\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[3\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[412\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[44\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[509\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[54\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[62\]$_DFF_P_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_write.write_data\[67\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
