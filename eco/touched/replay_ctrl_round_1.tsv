instance	actions	master_before	master_after	moved_um
_051831_	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
_054218_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_054223_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_054621_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_055241_	swapped	AND3x1_ASAP7_75t_R	AND3x1_ASAP7_75t_L	0.000
_055781_	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
_056444_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_L	0.000
_056464_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_056683_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_056720_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_057055_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
_057065_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_057073_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
_057233_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_061857_	resized,moved	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.972
_062999_	moved	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_SL	0.108
_063198_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_063938_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
_064597_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_066395_	resized	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	0.000
_066508_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_066864_	resized	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.000
_066865_	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
_066866_	resized,moved	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.054
_067080_	swapped	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_L	0.000
_067597_	resized	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.000
_067622_	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
_067630_	moved	NOR3x1_ASAP7_75t_SL	NOR3x1_ASAP7_75t_SL	0.162
_068282_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_068549_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_068563_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_068583_	swapped	OA222x2_ASAP7_75t_R	OA222x2_ASAP7_75t_L	0.000
_068633_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_071022_	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_071087_	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.270
_071127_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_071153_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_071530_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_071684_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_071771_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_072136_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_072217_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_072281_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_072370_	swapped	OR4x1_ASAP7_75t_R	OR4x1_ASAP7_75t_L	0.000
_072601_	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.054
_072610_	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.054
_073309_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_074075_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_074078_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_074413_	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.108
_074502_	moved	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_R	0.162
_075200_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_075536_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
_075686_	swapped	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_L	0.000
_075847_	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_075897_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_075934_	moved	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_R	0.432
_076172_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_076964_	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
_076999_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_077067_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077103_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077105_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_077122_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_077151_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_077156_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.594
_077201_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077302_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.000
_077444_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
_077454_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_077473_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077491_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_077562_	swapped	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL	0.000
_077564_	swapped	OAI21x1_ASAP7_75t_R	OAI21x1_ASAP7_75t_L	0.000
_077565_	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
_077572_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_077584_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
_077599_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_077672_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_077699_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_077702_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_078021_	swapped	OA331x2_ASAP7_75t_L	OA331x2_ASAP7_75t_SL	0.000
_078022_	swapped	OA331x2_ASAP7_75t_L	OA331x2_ASAP7_75t_SL	0.000
_078028_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_078029_	swapped	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_SL	0.000
_078033_	swapped	OA331x2_ASAP7_75t_L	OA331x2_ASAP7_75t_SL	0.000
_078039_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_078042_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_078080_	resized	XNOR2x1_ASAP7_75t_R	XNOR2x2_ASAP7_75t_L	0.000
_078088_	resized	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_SL	0.000
_079150_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_079157_	swapped	AO33x2_ASAP7_75t_R	AO33x2_ASAP7_75t_L	0.000
_079171_	swapped	AOI22x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_SL	0.000
_080979_	resized,moved	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	1.080
_081975_	swapped	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL	0.000
_081983_	swapped	AO331x1_ASAP7_75t_R	AO331x1_ASAP7_75t_L	0.000
_083885_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
_084244_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_084295_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
_084334_	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.054
_084550_	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
_084918_	swapped	OA332x1_ASAP7_75t_SL	OA332x1_ASAP7_75t_L	0.000
_084992_	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_085250_	moved	OA331x1_ASAP7_75t_SL	OA331x1_ASAP7_75t_SL	0.108
_086825_	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_L	0.000
_087759_	resized,moved	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.054
_088245_	moved	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_SL	0.108
_088321_	swapped	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_L	0.000
_088631_	resized,moved	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.594
_088634_	moved	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_SL	0.108
_088641_	resized,moved	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	1.728
_089069_	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
g_desc\[4\].u_port.sram_addr\[0\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.054
g_desc\[7\].u_port.read_source\[1\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_link\[2\].u_port.lk_wdata\[13\]$_DFF_P_	swapped	SDFHx4_ASAP7_75t_L	SDFHx4_ASAP7_75t_SL	0.000
g_link\[2\].u_port.lk_wdata\[14\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_link\[2\].u_port.lk_wdata\[16\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_link\[2\].u_port.lk_wdata\[20\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_link\[2\].u_port.lk_wdata\[5\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
hold61194	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold61204	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold63213	added		BUFx2_ASAP7_75t_R	0.000
hold63214	added		BUFx2_ASAP7_75t_R	0.000
input8499	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
input8502	swapped	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_L	0.000
load_slew9196	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.216
rebuffer14168	resized	BUFx6f_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.000
rebuffer14173	resized	BUFx12f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer14182	resized	INVx4_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.000
rebuffer14183	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.512
rebuffer14187	resized,moved	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.108
rebuffer14194	resized	INVx6_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer14220	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer14223	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer14224	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.054
rebuffer14258	resized	INVx6_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer14264	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer14445	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
rebuffer14726	resized	INVx2_ASAP7_75t_L	INVx4_ASAP7_75t_L	0.000
rebuffer14871	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_L	0.000
rebuffer15164	resized	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	0.000
rebuffer15174	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer15221	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.216
rebuffer15222	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer15224	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.270
rebuffer15253	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.108
rebuffer15301	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer15388	resized	BUFx12f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer15627	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.188
rebuffer15637	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer15638	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer15775	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer15777	resized	INVx3_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer15781	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.432
rebuffer15793	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.594
rebuffer15797	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer15798	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer15833	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer15936	moved	INVx5_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.108
rebuffer15994	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer15996	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.378
rebuffer16108	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer16327	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer1692	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1774	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer18403	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer18410	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.486
rebuffer18525	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer18624	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer18677	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer18695	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer18696	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer18707	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer18726	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer18781	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.944
rebuffer18782	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.296
rebuffer18800	moved	INVx6_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.270
rebuffer18818	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.350
rebuffer18835	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.162
rebuffer18892	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer18896	resized,moved	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	1.998
rebuffer18911	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer18916	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer18937	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	3.402
rebuffer18940	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	3.888
rebuffer18941	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.108
rebuffer18948	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer18950	resized	INVx3_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer19044	resized	INVx3_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1908	swapped	INVx5_ASAP7_75t_L	INVx5_ASAP7_75t_SL	0.000
rebuffer19131	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer19182	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer19206	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer19207	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer20776	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer20886	resized	BUFx6f_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.000
rebuffer20970	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer21023	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.648
rebuffer21029	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer21065	moved	BUFx3_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.054
rebuffer21133	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer21140	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer21146	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer21169	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	7.020
rebuffer21313	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer21398	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer2236	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer2434	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer2447	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.540
rebuffer28371	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
rebuffer28375	resized	INVx8_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer28404	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer28406	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer28735	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer28754	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer28755	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer28855	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer28883	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer28954	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
rebuffer28958	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer28959	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer28962	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer28997	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	2.322
rebuffer29056	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer29057	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer29140	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer29162	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer29189	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer29219	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.782
rebuffer29250	moved	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.054
rebuffer3043	resized	INVx5_ASAP7_75t_L	INVx2_ASAP7_75t_R	0.000
rebuffer3078	resized,moved	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_L	0.486
rebuffer3083	resized	INVx4_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer31104	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.350
rebuffer31140	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer31182	resized,moved	INVx5_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.108
rebuffer31235	resized,moved	INVx2_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	1.620
rebuffer31239	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer31300	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer3281	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer32942	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer32988	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer33036	resized	INVx5_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer33060	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer33119	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer3433	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer3507	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer3542	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer3754	resized	INVx6_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer3760	moved	INVx8_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.054
rebuffer3797	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer4034	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.108
rebuffer4072	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer4074	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer4107	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.324
rebuffer4204	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_L	0.000
rebuffer4208	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	2.214
rebuffer4450	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer4511	resized	INVx11_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer5491	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer5729	resized	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer5826	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer5831	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer5840	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
rebuffer5858	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer6171	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.864
rebuffer6172	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer6188	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer6204	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer6226	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.108
rebuffer63220	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer63223	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer63224	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer6409	resized	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_R	0.000
rebuffer7232	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer7240	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer7241	resized	BUFx6f_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.000
rebuffer7289	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.162
rebuffer7390	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.702
rebuffer7403	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer7434	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.972
rebuffer7435	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer7470	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	2.808
rebuffer7557	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.864
rebuffer7559	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.648
rebuffer7562	moved	INVx3_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	2.052
rebuffer7627	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer779	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.216
rebuffer7830	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.486
rebuffer7834	swapped	BUFx6f_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL	0.000
rebuffer7879	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer799	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx10_ASAP7_75t_SL	0.054
rebuffer807	resized	INVx6_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer811	resized	INVx6_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer8155	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer8162	swapped	BUFx6f_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL	0.000
rebuffer8165	moved	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_L	0.108
rebuffer8207	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer8322	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.162
remap12127	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap12232	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap12376	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
remap12461	swapped	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_L	0.000
remap12518	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.270
remap12522	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.108
remap12523	moved	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.108
remap12524	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.108
remap12527	moved	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.270
remap12651	moved	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_R	0.270
remap12724	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap13034	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
remap13063	moved	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_L	0.270
remap13207	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	2.214
remap13318	resized	OR2x6_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
remap13433	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap13463	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap13473	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap13567	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap13677	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap13818	moved	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_SL	0.108
remap16615	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap16617	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap16810	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap16995	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap17006	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap17009	moved	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_R	0.270
remap17011	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap17052	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L	0.000
remap17114	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
remap17227	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
remap17235	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.054
remap17239	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.054
remap17240	resized,moved	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.162
remap17243	moved	OR2x6_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.054
remap17645	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.594
remap17712	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap17721	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap19344	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap19345	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap19379	moved	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_SL	0.054
remap19544	resized,moved	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL	0.054
remap19786	swapped	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_R	0.000
remap19804	swapped	NAND3x1_ASAP7_75t_SL	NAND3x1_ASAP7_75t_L	0.000
remap19811	swapped	NAND2x2_ASAP7_75t_L	NAND2x2_ASAP7_75t_SL	0.000
remap19845	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap19985	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.108
remap20038	resized	OR2x6_ASAP7_75t_SL	OR2x4_ASAP7_75t_L	0.000
remap20040	swapped	AO22x1_ASAP7_75t_R	AO22x1_ASAP7_75t_L	0.000
remap20041	swapped	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_L	0.000
remap20201	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.810
remap20455	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap20487	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap21591	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
remap21592	moved	AND4x2_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.054
remap21645	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_L	0.000
remap22027	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_R	0.000
remap22144	moved	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_R	0.054
remap22735	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_L	0.000
remap26435	swapped	AND4x1_ASAP7_75t_R	AND4x1_ASAP7_75t_L	0.000
remap26743	swapped	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_L	0.000
remap26838	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap26915	swapped	AND2x4_ASAP7_75t_L	AND2x4_ASAP7_75t_SL	0.000
remap26994	swapped	AND3x2_ASAP7_75t_L	AND3x2_ASAP7_75t_SL	0.000
remap27015	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap27138	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap27458	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap27566	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.054
remap27686	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	1.080
remap27753	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	1.458
remap27946	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap29281	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap29282	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap29415	swapped	AND4x2_ASAP7_75t_SL	AND4x2_ASAP7_75t_L	0.000
remap29445	moved	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.108
remap29757	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
remap29766	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap29773	moved	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_L	0.108
remap29968	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
remap29973	moved	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.054
remap29991	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap30106	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.108
remap30499	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap30538	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
remap30566	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap30597	swapped	AO31x2_ASAP7_75t_SL	AO31x2_ASAP7_75t_L	0.000
remap30767	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.054
remap30768	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.054
remap30812	resized,moved	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.918
remap37814	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_R	0.000
remap37821	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap38046	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
remap38134	resized	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_R	0.000
remap38181	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap38398	resized	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL	0.000
remap38455	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
remap38458	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
remap38471	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap38493	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
remap38539	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.432
remap38562	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.810
remap38564	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap38644	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.108
remap38704	resized	INVx3_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
remap38711	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.108
remap38715	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.108
remap38720	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap38746	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
remap38788	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
remap38872	moved	AND3x2_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.054
remap38879	moved	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_L	0.108
remap39025	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
remap39111	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap39143	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.000
remap39165	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap39187	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap39240	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.134
remap39255	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.108
remap39256	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.944
remap39288	swapped	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_L	0.000
remap39297	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_L	0.000
remap39449	resized	AND3x4_ASAP7_75t_SL	AND3x1_ASAP7_75t_SL	0.000
remap39744	swapped	NAND3x1_ASAP7_75t_SL	NAND3x1_ASAP7_75t_R	0.000
u_ack.drop_flags\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_desc_write.slot_valid\[1\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.fill_pending\[6\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.flight_hot\[1\]\[0\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	1.242
u_sequencer.flight_hot\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.kept_valid$_SDFFE_PP0P_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.054
u_sequencer.length_valid\[5\]\[4\]$_SDFFE_PP0P_	moved	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_L	0.108
u_sequencer.length_valid\[7\]\[4\]$_SDFFE_PP0P_	moved	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_L	0.108
u_sequencer.length_value\[0\]\[0\]\[11\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[0\]\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[1\]\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[5\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[0\]\[5\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[2\]\[3\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[0\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[4\]\[3\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[0\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[0\]\[1\]$_DFFE_PP_	swapped,moved	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	2.592
u_sequencer.length_value\[4\]\[0\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[0\]\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[0\]\[7\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	2.754
u_sequencer.length_value\[4\]\[0\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[5\]\[0\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[6\]\[2\]\[0\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.108
u_sequencer.length_value\[6\]\[2\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[4\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[3\]\[3\]$_DFFE_PP_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.108
u_sequencer.reading_hot\[2\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.reading_length\[8\]$_SDFFE_PP0P_	moved	SDFHx4_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.108
