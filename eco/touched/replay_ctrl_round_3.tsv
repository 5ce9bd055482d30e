instance	actions	master_before	master_after	moved_um
_076881_	moved	AND3x2_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.108
_076964_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_080124_	moved	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.054
_080130_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_084427_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_R	0.000
_085247_	moved	OA332x1_ASAP7_75t_SL	OA332x1_ASAP7_75t_SL	0.054
_085248_	moved	OA211x2_ASAP7_75t_SL	OA211x2_ASAP7_75t_SL	0.054
rebuffer14166	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer14258	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer15174	resized	BUFx5_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer15552	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer15560	moved	INVx3_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer2447	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer28754	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer29166	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer31238	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer3281	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer5826	resized	BUFx2_ASAP7_75t_R	BUFx4_ASAP7_75t_R	0.000
rebuffer6229	moved	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer66862	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer66863	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer66864	added		BUFx3_ASAP7_75t_SL	0.000
remap12613	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap13506	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.054
remap22140	moved	AND4x2_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.108
remap22506	moved	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_SL	0.054
remap26849	moved	AND3x4_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.108
remap27753	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.054
remap30597	swapped	AO31x2_ASAP7_75t_L	AO31x2_ASAP7_75t_R	0.000
remap38520	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L	0.000
remap38550	moved	INVx4_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.108
remap38663	swapped	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_R	0.000
remap38686	swapped	OAI21x1_ASAP7_75t_R	OAI21x1_ASAP7_75t_SL	0.000
remap39122	moved	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_L	0.054
remap39123	moved	OR2x2_ASAP7_75t_R	OR2x2_ASAP7_75t_R	0.054
remap39367	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
u_ack.stage1_asked\[5\]$_DFF_P_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.054
