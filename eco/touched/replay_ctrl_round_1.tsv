instance	actions	master_before	master_after	moved_um
_052436_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_055014_	swapped	AO221x1_ASAP7_75t_R	AO221x1_ASAP7_75t_L	0.000
_057072_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_059181_	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.486
_061909_	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_063330_	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_L	0.000
_063771_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_063919_	swapped	OA332x1_ASAP7_75t_R	OA332x1_ASAP7_75t_L	0.000
_065144_	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.972
_067596_	resized,moved	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.054
_067597_	resized,moved	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.702
_068280_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_068282_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_068284_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_068291_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_068517_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_068549_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_069267_	swapped	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_R	0.000
_071141_	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.270
_071307_	swapped	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_L	0.000
_072134_	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.108
_072379_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_074412_	resized,moved	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.540
_075516_	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
_075891_	swapped	MAJx2_ASAP7_75t_R	MAJx2_ASAP7_75t_L	0.000
_075956_	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
_076924_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077164_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_077175_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_077319_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_077697_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_077998_	swapped	OR2x2_ASAP7_75t_R	OR2x2_ASAP7_75t_L	0.000
_078008_	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_078039_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_078075_	swapped	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL	0.000
_079073_	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
_079280_	swapped	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_L	0.000
_079445_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
_079654_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
_079764_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.540
_079770_	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
_079787_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
_080337_	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_081372_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.000
_081403_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_081440_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_081998_	swapped	AO21x1_ASAP7_75t_R	AO21x1_ASAP7_75t_L	0.000
_084423_	swapped	AO332x1_ASAP7_75t_SL	AO332x1_ASAP7_75t_R	0.000
_084467_	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
_084624_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_084683_	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
_084711_	swapped	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_SL	0.000
_084754_	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
_084840_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_084894_	resized,moved	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.648
_087268_	swapped	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_SL	0.000
_087467_	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
_087528_	moved	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_L	0.054
_087685_	swapped	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_SL	0.000
_087853_	swapped	AO221x1_ASAP7_75t_R	AO221x1_ASAP7_75t_L	0.000
_087876_	swapped	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL	0.000
_088377_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_088622_	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
_088949_	resized	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.000
_088951_	resized	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.000
hold63987	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
output8685	moved	BUFx3_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.054
rebuffer10490	resized	BUFx12f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer10556	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.836
rebuffer10593	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.486
rebuffer10624	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer10731	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer10972	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer14531	resized	INVx5_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer14598	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer14788	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer14789	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer15066	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer17293	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.594
rebuffer20058	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.350
rebuffer22038	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.648
rebuffer33743	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.270
rebuffer33761	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.864
rebuffer33853	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	1.080
rebuffer3433	swapped	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer36853	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.324
rebuffer36956	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.594
rebuffer36979	resized,moved	INVx11_ASAP7_75t_SL	INVx13_ASAP7_75t_SL	0.648
rebuffer39098	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.270
rebuffer39124	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer39149	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer40588	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.324
rebuffer40659	resized,moved	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.432
rebuffer40710	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer40737	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.270
rebuffer40766	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.540
rebuffer40860	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer41024	resized	BUFx4_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer42510	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.648
rebuffer43523	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer43561	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer43562	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.648
rebuffer43589	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.540
rebuffer43616	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer4414	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	1.026
rebuffer4420	resized	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer4493	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer4494	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	1.350
rebuffer5035	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer554	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.270
rebuffer5774	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer7416	resized,moved	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	1.188
rebuffer8249	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer826	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
remap11977	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap12327	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
remap12467	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
remap12473	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap12710	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	1.080
remap13021	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap13117	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap15554	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap16400	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.540
remap16612	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap16658	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap16786	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.054
remap16970	resized,moved	AND3x1_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.054
remap17049	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap18067	resized,moved	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	2.322
remap19026	swapped	OR5x1_ASAP7_75t_SL	OR5x1_ASAP7_75t_L	0.000
remap34473	swapped	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_R	0.000
remap34513	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap34609	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.324
remap34809	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap34823	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap34910	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap34966	resized,moved	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.810
remap35224	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap35713	resized,moved	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.432
remap35854	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap35860	swapped	AO31x2_ASAP7_75t_SL	AO31x2_ASAP7_75t_L	0.000
remap35996	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap36203	swapped	AO22x1_ASAP7_75t_R	AO22x1_ASAP7_75t_L	0.000
remap39355	swapped	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_R	0.000
remap39412	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	1.026
remap39438	resized	INVx5_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
remap39440	swapped	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_R	0.000
remap39485	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.378
remap39952	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap40301	resized	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap40314	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap41542	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_L	0.000
remap41813	resized,moved	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.918
remap41943	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap42020	swapped	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_R	0.000
remap42030	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap42032	swapped	AND3x1_ASAP7_75t_SL	AND3x1_ASAP7_75t_R	0.000
remap42113	swapped	OR4x1_ASAP7_75t_R	OR4x1_ASAP7_75t_L	0.000
remap42147	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
remap42151	resized,moved	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	1.350
remap42152	resized,moved	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.594
remap42263	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.540
remap42265	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap43155	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
remap43255	swapped	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
remap59754	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.000
remap59928	resized	AND3x2_ASAP7_75t_SL	AND3x1_ASAP7_75t_L	0.000
remap60034	swapped	AND3x1_ASAP7_75t_SL	AND3x1_ASAP7_75t_R	0.000
remap60038	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.756
remap60059	swapped	NAND3x1_ASAP7_75t_SL	NAND3x1_ASAP7_75t_R	0.000
remap60161	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.270
remap60284	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_L	0.000
remap60332	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap60514	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap60650	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap60769	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap60805	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap60860	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
remap60872	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	2.322
remap60906	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_L	0.000
remap60947	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap61056	swapped	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_R	0.000
remap61136	swapped	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_R	0.000
remap61254	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap61444	swapped	AOI22x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_R	0.000
u_sequencer.fill_pending\[7\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[0\]\[4\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[5\]\[4\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[6\]\[5\]$_SDFFE_PP0P_	resized,moved	SDFHx2_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.054
u_sequencer.length_value\[0\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[5\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[7\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[8\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[9\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.054
u_sequencer.length_value\[1\]\[0\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[2\]\[0\]\[6\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_SL	1.782
u_sequencer.length_value\[2\]\[0\]\[9\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	1.188
u_sequencer.length_value\[2\]\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[1\]\[1\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.054
u_sequencer.length_value\[2\]\[2\]\[1\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[0\]\[10\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.108
u_sequencer.length_value\[3\]\[0\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[0\]\[13\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[0\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[2\]\[2\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[2\]\[4\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[3\]\[0\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[3\]\[11\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[5\]\[10\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[5\]\[11\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[5\]\[1\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[5\]\[2\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[5\]\[8\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[6\]\[0\]\[4\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[1\]\[4\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[5\]\[7\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[0\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[0\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[6\]\[6\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.054
