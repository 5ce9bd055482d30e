instance	actions	master_before	master_after	moved_um
_049659_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_050201_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_050203_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_055135_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_055152_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_055732_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_056960_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_061159_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_061437_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
_061593_	swapped	OA331x1_ASAP7_75t_R	OA331x1_ASAP7_75t_L	0.000
_062034_	swapped	OA331x1_ASAP7_75t_R	OA331x1_ASAP7_75t_L	0.000
_063012_	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_R	0.000
_063043_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.324
_063344_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_064103_	swapped	AO33x2_ASAP7_75t_L	AO33x2_ASAP7_75t_SL	0.000
_064396_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_066113_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_066469_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_066892_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_066898_	swapped	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_SL	0.000
_067509_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_067803_	resized	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.000
_067880_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_068707_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_070533_	resized	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_L	0.000
_071374_	swapped	AND5x1_ASAP7_75t_R	AND5x1_ASAP7_75t_L	0.000
_071417_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_L	0.000
_071594_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.918
_071804_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_073831_	resized	OR4x2_ASAP7_75t_SL	OR4x1_ASAP7_75t_SL	0.000
_074068_	resized	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	0.000
_074069_	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_074098_	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
_074196_	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
_074639_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_074749_	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L	0.000
_074755_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_074960_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
_075135_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_075204_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
_075261_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_075295_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_075319_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_075342_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_075353_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075378_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_075399_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_075404_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075421_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_075442_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_075453_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_075563_	resized,moved	AND3x1_ASAP7_75t_L	AND3x2_ASAP7_75t_L	0.054
_075568_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_075584_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_075591_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075643_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_075732_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_075760_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_075777_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_075778_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_075786_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075817_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075821_	swapped	AO221x1_ASAP7_75t_R	AO221x1_ASAP7_75t_L	0.000
_075822_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_075833_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_076014_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_076145_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_076289_	swapped	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL	0.000
_076296_	swapped	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL	0.000
_076297_	swapped	XNOR2x1_ASAP7_75t_L	XNOR2x1_ASAP7_75t_SL	0.000
_076597_	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
_076613_	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.054
_076727_	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_L	0.000
_077278_	swapped	AO33x2_ASAP7_75t_L	AO33x2_ASAP7_75t_SL	0.000
_077813_	swapped	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL	0.000
_077826_	swapped	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_SL	0.000
_077827_	swapped	MAJx2_ASAP7_75t_R	MAJx2_ASAP7_75t_L	0.000
_078953_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_079066_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_079750_	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_079785_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_079941_	resized	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.000
_080926_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_082870_	resized	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_L	0.000
_082872_	resized	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_L	0.000
_082956_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_083367_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_083894_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.108
_084065_	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.270
_084274_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
_084584_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_084597_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_085343_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_086285_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_086293_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_086874_	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
_087156_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_087970_	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.702
_087979_	resized,moved	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.864
_087980_	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_088073_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_088094_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_088112_	swapped	OR2x6_ASAP7_75t_L	OR2x6_ASAP7_75t_SL	0.000
_088302_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_088304_	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
_089122_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
_089132_	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
_089210_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_089303_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_089390_	resized	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.000
_089712_	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
g_class\[0\].u_class.young_length_q\[11\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
g_class\[1\].u_class.ack_seq_q\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
g_class\[5\].u_class.desc_limit_q\[1\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	3.510
g_desc\[6\].u_port.write_pins\[6\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
g_desc\[6\].u_port.write_pins\[9\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
g_link\[0\].u_port.read_addr\[6\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
g_link\[2\].u_port.lk_wdata\[10\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.378
g_walker\[0\].u_walker.count\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
hold75590	added		BUFx2_ASAP7_75t_R	0.000
hold_b075591	added		BUFx2_ASAP7_75t_L	0.000
rebuffer10113	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.270
rebuffer10515	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer11425	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer11848	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer11901	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer12176	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer12410	swapped	INVx4_ASAP7_75t_R	INVx4_ASAP7_75t_L	0.000
rebuffer1517	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer15384	resized	BUFx3_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer15993	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer16057	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer16115	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer16121	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer16125	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer16261	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer18629	resized	INVx4_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer18659	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer18911	resized,moved	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	1.134
rebuffer1922	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer20502	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer20559	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer20582	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer20711	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer20781	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer20782	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer20854	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer22171	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer22310	resized	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer23711	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.432
rebuffer23799	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer23825	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.756
rebuffer25231	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer25625	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer25857	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer25892	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.810
rebuffer25918	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer25956	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer26022	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer26055	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.512
rebuffer28834	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer28977	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer29122	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer29124	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer29307	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.594
rebuffer29355	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer3367	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer34036	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer34180	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	1.620
rebuffer34181	resized,moved	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.756
rebuffer34400	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer34490	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer36245	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.108
rebuffer3655	resized	BUFx3_ASAP7_75t_L	BUFx4_ASAP7_75t_SL	0.000
rebuffer41900	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer41986	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer41993	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer42000	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer42004	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer42179	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer42327	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer42379	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.756
rebuffer42665	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer42667	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
rebuffer42690	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer42702	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer44423	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer44904	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer44964	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_L	0.000
rebuffer44972	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer45006	resized	BUFx3_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer45011	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.324
rebuffer45012	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer45017	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer45049	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.756
rebuffer45138	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.270
rebuffer4538	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer4542	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer4557	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
rebuffer47010	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer47039	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer47101	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.324
rebuffer47102	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.998
rebuffer47214	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer47223	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	2.700
rebuffer47251	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.540
rebuffer47293	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer47313	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.756
rebuffer4733	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer47332	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer47347	resized,moved	BUFx2_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	1.404
rebuffer47348	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.404
rebuffer47356	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer47358	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer47389	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer47399	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.188
rebuffer47408	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer47416	resized,moved	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.918
rebuffer47433	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer4835	resized	INVx4_ASAP7_75t_R	INVx3_ASAP7_75t_SL	0.000
rebuffer49259	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer49509	resized	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer49572	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer4967	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer50951	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer51009	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer51073	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer5293	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.270
rebuffer5358	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.054
rebuffer56798	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer56822	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer56909	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer56981	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer57014	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer57173	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.864
rebuffer57175	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	2.160
rebuffer57189	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	1.296
rebuffer57190	resized,moved	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.972
rebuffer57245	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.108
rebuffer57258	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.540
rebuffer57300	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer57301	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer57302	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.864
rebuffer57303	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer57306	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.216
rebuffer57311	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.270
rebuffer57313	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer57332	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	1.026
rebuffer57336	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer57347	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer57402	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.458
rebuffer57408	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer57418	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer57429	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer57447	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.108
rebuffer57461	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.188
rebuffer57464	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer57472	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer57511	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.540
rebuffer57551	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer57560	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer5880	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer5921	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer5923	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer60286	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.216
rebuffer60290	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer60295	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer60335	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.864
rebuffer60347	resized	BUFx3_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer60470	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer60494	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer60515	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer60520	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.972
rebuffer60536	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer60580	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.998
rebuffer6578	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer6583	resized	INVx5_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer6640	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer6881	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer6952	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.810
rebuffer7139	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer7332	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer7333	swapped	INVx6_ASAP7_75t_L	INVx6_ASAP7_75t_SL	0.000
rebuffer7603	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer8059	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer8232	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_L	0.270
rebuffer8462	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer8721	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
rebuffer8767	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer9923	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer9972	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.162
remap13114	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
remap13410	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap13427	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.540
remap13864	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
remap14280	resized,moved	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.324
remap14292	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap14401	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap14444	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap14902	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap15007	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap16686	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap16944	swapped	AND2x4_ASAP7_75t_L	AND2x4_ASAP7_75t_SL	0.000
remap17177	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap17232	resized	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.000
remap17359	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.944
remap17411	resized	INVx1_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
remap17522	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.864
remap17932	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap18008	resized,moved	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	1.080
remap19013	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap19436	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_R	0.000
remap19594	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	1.350
remap19741	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_R	0.000
remap20052	resized	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap20232	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap20261	resized,moved	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	1.188
remap21341	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap21344	resized	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.000
remap21581	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	1.188
remap22643	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap22773	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_R	0.000
remap23150	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_L	0.000
remap23310	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap23482	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_R	0.000
remap24480	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap24522	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
remap24770	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.620
remap24858	resized,moved	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.540
remap32205	resized	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_L	0.000
remap32260	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap32608	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
remap32631	swapped	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_L	0.000
remap32905	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
remap32918	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
remap33066	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
remap33068	swapped	AND4x1_ASAP7_75t_R	AND4x1_ASAP7_75t_L	0.000
remap33089	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	1.566
remap33140	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
remap33186	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
remap33707	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.918
remap33990	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
remap34549	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap34633	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	1.998
remap34777	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
remap35167	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_R	0.000
remap35324	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
remap35437	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap35511	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.270
remap35719	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.378
remap35865	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
remap43215	swapped	OAI21x1_ASAP7_75t_R	OAI21x1_ASAP7_75t_L	0.000
remap43349	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
remap43379	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap43406	resized,moved	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_SL	0.054
remap43535	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap43576	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap43830	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
remap43854	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap43996	swapped	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL	0.000
remap44122	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.216
remap44267	resized,moved	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	1.134
remap54415	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_R	0.000
remap54453	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_L	0.000
remap54584	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
remap54585	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
remap54885	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap54902	swapped,moved	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_R	0.540
remap55035	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
remap55085	swapped	AO221x1_ASAP7_75t_SL	AO221x1_ASAP7_75t_R	0.000
remap55173	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
remap55206	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap55346	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.864
remap55480	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap55496	swapped	MAJx2_ASAP7_75t_R	MAJx2_ASAP7_75t_L	0.000
remap55613	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.108
remap55660	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap55679	resized	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
remap55683	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_L	0.000
remap55710	swapped	OR2x6_ASAP7_75t_L	OR2x6_ASAP7_75t_SL	0.000
remap55750	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.540
remap55883	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_R	0.000
remap55917	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap55920	resized,moved	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.594
remap55921	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	1.080
remap55924	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap55981	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap56117	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap56140	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap56264	resized,moved	INVx2_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.108
remap56361	swapped	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_SL	0.000
remap56420	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
remap56538	swapped	OAI22x1_ASAP7_75t_R	OAI22x1_ASAP7_75t_L	0.000
remap56666	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
u_free.tail_second\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[3\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[0\]\[12\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[13\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[1\]\[3\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[2\]\[0\]\[13\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[0\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[0\]\[5\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.108
u_sequencer.length_value\[2\]\[0\]\[6\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[0\]\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[2\]\[0\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[2\]\[7\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[3\]\[10\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.054
u_sequencer.length_value\[3\]\[3\]\[12\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	2.646
u_sequencer.length_value\[3\]\[3\]\[2\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[3\]\[4\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.054
u_sequencer.length_value\[3\]\[3\]\[6\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.810
u_sequencer.length_value\[3\]\[3\]\[9\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[0\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[12\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[1\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[5\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[6\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[5\]\[2\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[5\]\[5\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[5\]\[8\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[5\]\[9\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[2\]\[13\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[2\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[5\]\[4\]\[10\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[6\]\[0\]\[2\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.054
u_sequencer.length_value\[6\]\[0\]\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[1\]\[2\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[1\]\[5\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[0\]\[11\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[0\]\[12\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[4\]\[5\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.limit\[3\]\[5\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.next_class_q\[1\]$_DFF_P_	resized,moved	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	1.458
u_sequencer.position_first\[3\]\[5\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.position_second\[4\]\[1\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[4\]\[2\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.position_second\[4\]\[4\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[4\]\[5\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[4\]\[6\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.unsent_q\[5\]\[0\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[5\]\[7\]$_SDFFE_PP0P_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
write_seq_q\[5\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
