instance	actions	master_before	master_after	moved_um
_055241_	swapped	AND3x1_ASAP7_75t_R	AND3x1_ASAP7_75t_L	0.000
_056465_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_056487_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_056719_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_057233_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_063269_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_R	0.000
_066865_	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
_071100_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.810
_071130_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_071143_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_071165_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_072136_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_075686_	swapped	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_L	0.000
_076930_	swapped	AND2x4_ASAP7_75t_L	AND2x4_ASAP7_75t_SL	0.000
_076932_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_076935_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_077007_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
_077029_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_077067_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077103_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077109_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_077122_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_077147_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_077164_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_077219_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_077263_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077302_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.000
_077319_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_077373_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_077386_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077449_	resized	AND3x1_ASAP7_75t_L	AND3x2_ASAP7_75t_L	0.000
_077454_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_077473_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077478_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_077491_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_077508_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_077562_	swapped	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL	0.000
_077565_	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
_077616_	swapped	OR4x1_ASAP7_75t_R	OR4x1_ASAP7_75t_L	0.000
_077628_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_077672_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_077697_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_077884_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_R	0.000
_078021_	swapped	OA331x2_ASAP7_75t_L	OA331x2_ASAP7_75t_SL	0.000
_078033_	swapped	OA331x2_ASAP7_75t_L	OA331x2_ASAP7_75t_SL	0.000
_078039_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_078080_	resized	XNOR2x1_ASAP7_75t_R	XNOR2x2_ASAP7_75t_L	0.000
_078088_	resized	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_SL	0.000
_079047_	swapped	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL	0.000
_080191_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_081975_	swapped	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL	0.000
_081983_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_088321_	swapped	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_L	0.000
g_desc\[4\].u_port.sram_addr\[0\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
g_desc\[7\].u_port.read_source\[1\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_desc\[7\].u_port.sram_addr\[3\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
hold61194	resized,moved	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_SL	0.054
hold61204	resized,moved	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_SL	0.054
hold61420	added		BUFx2_ASAP7_75t_R	0.000
hold61421	added		BUFx2_ASAP7_75t_R	0.000
input8499	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
input8502	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_L	0.000
rebuffer14742	resized,moved	BUFx4f_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.108
rebuffer18781	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.944
rebuffer18782	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.512
rebuffer20970	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer32942	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer32984	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
rebuffer3433	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4511	resized	INVx11_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer5525	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer5858	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer6188	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer7241	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer811	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_R	0.000
remap12105	swapped	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL	0.000
remap17240	resized	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
remap19845	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap22036	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap26435	swapped	AND4x1_ASAP7_75t_R	AND4x1_ASAP7_75t_L	0.000
remap26743	swapped	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_L	0.000
remap26844	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
remap27138	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap27181	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap29877	swapped	AND5x1_ASAP7_75t_R	AND5x1_ASAP7_75t_L	0.000
remap30812	resized,moved	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.918
remap38667	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap39744	swapped	NAND3x1_ASAP7_75t_SL	NAND3x1_ASAP7_75t_R	0.000
u_ack.drop_flags\[2\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_ack.drop_flags\[3\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_desc_write.slot_valid\[1\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.flight_depth\[4\]\[0\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.flight_hot\[3\]\[1\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.flight_hot\[3\]\[2\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.flight_hot\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[0\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[0\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.look_class2\[2\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
