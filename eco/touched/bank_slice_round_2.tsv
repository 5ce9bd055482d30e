instance	actions	master_before	master_after	moved_um
_08428_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
_09377_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_09664_	swapped	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_L	0.000
_09743_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_09899_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_09931_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_09943_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10000_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10023_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10024_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10055_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
hold18435	added		BUFx2_ASAP7_75t_R	0.000
hold6684	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold_b018436	added		BUFx2_ASAP7_75t_L	0.000
hold_b018438	added		BUFx2_ASAP7_75t_L	0.000
hold_b018439	added		BUFx2_ASAP7_75t_L	0.000
hold_b018442	added		BUFx2_ASAP7_75t_L	0.000
output4196	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output4204	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer1145	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer1149	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1455	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1493	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1497	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1653	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1782	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1785	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1800	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1812	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1814	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer216	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer234	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer255	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer559	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer572	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer704	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.108
u_write.write_data\[178\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[250\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[290\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[377\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[385\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[392\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[440\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[446\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[509\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx4_ASAP7_75t_R	3.240
u_write.write_data\[67\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[74\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[7\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
