instance	actions	master_before	master_after	moved_um
_054525_	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.108
_054747_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_055154_	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL	0.000
_055295_	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
_057281_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_058123_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.162
_061116_	moved	AND4x2_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.108
_061281_	moved	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_R	0.378
_061282_	moved	OR4x1_ASAP7_75t_R	OR4x1_ASAP7_75t_R	0.108
_064496_	resized	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	0.000
_064651_	moved	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_R	0.054
_066622_	resized	AND3x2_ASAP7_75t_L	AND3x1_ASAP7_75t_R	0.000
_066640_	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.270
_066839_	moved	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_L	0.054
_066886_	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
_068412_	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_068428_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_068466_	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
_070187_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_070347_	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
_070986_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.324
_071607_	resized	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.000
_071623_	resized	NOR2x2_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.000
_071770_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_073112_	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.324
_073333_	swapped	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_SL	0.000
_074258_	resized	OR4x2_ASAP7_75t_SL	OR4x1_ASAP7_75t_SL	0.000
_074396_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_074399_	resized,moved	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_SL	0.540
_074401_	resized	AO331x1_ASAP7_75t_SL	AO331x2_ASAP7_75t_SL	0.000
_075526_	resized	INVx3_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
_075665_	moved	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_L	0.108
_075672_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_075980_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
_075993_	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
_075995_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_R	0.000
_075997_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_R	0.000
_075998_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_R	0.000
_076258_	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
_076276_	swapped	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL	0.000
_076391_	moved	AND3x1_ASAP7_75t_R	AND3x1_ASAP7_75t_R	0.054
_076475_	resized	AO332x2_ASAP7_75t_SL	AO332x1_ASAP7_75t_SL	0.000
_077391_	resized	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_SL	0.000
_077392_	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.270
_077394_	swapped	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_R	0.000
_077397_	swapped	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_R	0.000
_077408_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_R	0.000
_077409_	swapped	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL	0.000
_077479_	moved	OA21x2_ASAP7_75t_R	OA21x2_ASAP7_75t_R	0.054
_077527_	moved	OA21x2_ASAP7_75t_R	OA21x2_ASAP7_75t_R	0.054
_078449_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_079144_	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
_079441_	moved	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_R	0.054
_079476_	swapped	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_SL	0.000
_079735_	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL	0.000
_079739_	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
_079742_	swapped	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL	0.000
_079744_	swapped	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_R	0.000
_080814_	moved	INVx6_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.162
_080865_	swapped	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_SL	0.000
_080872_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_080900_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_080907_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_080922_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_081085_	moved	AO21x1_ASAP7_75t_R	AO21x1_ASAP7_75t_R	0.054
_081792_	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
_083237_	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
_083502_	moved	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_SL	0.054
_083511_	moved	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_SL	0.162
_083515_	resized,moved	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.108
_083542_	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_083566_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_083570_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.270
_083571_	resized,moved	INVx2_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.378
_084250_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_084271_	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
_084494_	resized	AO32x1_ASAP7_75t_SL	AO32x2_ASAP7_75t_SL	0.000
_084555_	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
_084632_	resized,moved	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.864
_084634_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_084668_	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
_084744_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_084778_	resized,moved	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.108
_084829_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_084912_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_085008_	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.054
_085130_	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_085193_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_085212_	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
_086136_	swapped	AOI22x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_SL	0.000
_086138_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_086273_	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
_086346_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_086347_	resized,moved	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.054
_086379_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_086555_	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.000
_086679_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_086924_	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_087114_	resized	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.000
_087215_	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
_087227_	resized,moved	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.054
_087228_	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_087940_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_087956_	swapped	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_R	0.000
_088031_	swapped	AO221x1_ASAP7_75t_SL	AO221x1_ASAP7_75t_R	0.000
_088035_	swapped	AO221x1_ASAP7_75t_SL	AO221x1_ASAP7_75t_R	0.000
_088103_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
_088104_	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_088159_	moved	OA222x2_ASAP7_75t_L	OA222x2_ASAP7_75t_L	0.108
_088233_	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.270
_088241_	swapped	AO221x1_ASAP7_75t_SL	AO221x1_ASAP7_75t_R	0.000
_088347_	resized,moved	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.540
_088642_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_088795_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_089375_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.324
_089436_	swapped	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL	0.000
_089453_	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
_089572_	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_089599_	resized,moved	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.054
_089626_	resized	OA331x1_ASAP7_75t_SL	OA331x2_ASAP7_75t_SL	0.000
_089706_	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
_089825_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_089911_	swapped	OAI22x1_ASAP7_75t_L	OAI22x1_ASAP7_75t_SL	0.000
_089916_	swapped	OA332x1_ASAP7_75t_SL	OA332x1_ASAP7_75t_L	0.000
_089923_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
_089950_	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
_089972_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
_090051_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
_090052_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
_090053_	swapped	OA332x1_ASAP7_75t_SL	OA332x1_ASAP7_75t_L	0.000
_090056_	swapped	OA222x2_ASAP7_75t_SL	OA222x2_ASAP7_75t_L	0.000
g_link\[2\].u_port.lk_addr\[2\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
hold105011	added		BUFx2_ASAP7_75t_R	0.000
rebuffer10428	swapped,moved	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.270
rebuffer105014	added		BUFx12f_ASAP7_75t_SL	0.000
rebuffer105015	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105018	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105020	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105024	added		INVx8_ASAP7_75t_SL	0.000
rebuffer105025	added		INVx8_ASAP7_75t_SL	0.000
rebuffer105028	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105029	added		BUFx3_ASAP7_75t_R	0.000
rebuffer105035	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105040	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105044	added		BUFx12f_ASAP7_75t_SL	0.000
rebuffer105053	added		BUFx12f_ASAP7_75t_SL	0.000
rebuffer105054	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105062	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105067	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105074	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer10559	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer10764	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.540
rebuffer11139	swapped	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer11740	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer11748	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer12065	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
rebuffer12110	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer12113	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer12212	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer12290	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer12704	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.324
rebuffer13040	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1446	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1449	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer15789	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer15795	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer15802	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer16389	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
rebuffer16650	resized	INVx5_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer16754	resized	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer16954	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer16961	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer16964	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer1791	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer18408	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
rebuffer18529	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer18924	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer19069	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer19083	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.378
rebuffer19127	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer19130	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer19152	resized	BUFx4f_ASAP7_75t_L	BUFx5_ASAP7_75t_SL	0.000
rebuffer19163	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer21633	resized	BUFx4_ASAP7_75t_L	BUFx3_ASAP7_75t_L	0.000
rebuffer21704	moved	INVx8_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer21827	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
rebuffer23191	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer23453	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.270
rebuffer23479	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.134
rebuffer23551	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer23597	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer23662	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer24762	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer24846	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer27318	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer27707	resized	CKINVDCx8_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer27847	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer27911	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer27926	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer27936	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer27938	resized	BUFx3_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer27986	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer2839	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer30273	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer30389	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer30434	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer30512	moved	INVx4_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.162
rebuffer30530	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer30587	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.486
rebuffer30591	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.054
rebuffer30593	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer30754	resized,moved	BUFx3_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.108
rebuffer30771	resized,moved	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.486
rebuffer30788	resized	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer30823	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer31915	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer32075	resized	BUFx3_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer32110	resized,moved	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.108
rebuffer32171	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer32176	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer32264	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer32364	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer32387	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer32390	moved	INVx11_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.054
rebuffer32399	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer32455	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer32459	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer3308	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer3344	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer33453	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer33627	resized	INVx8_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer33662	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer33692	resized	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer33734	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer33800	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer33843	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer33899	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer34905	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer34952	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer35111	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
rebuffer36532	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.432
rebuffer36597	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer36654	resized	BUFx3_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.000
rebuffer36667	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer36687	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_L	0.216
rebuffer36692	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer3755	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer37862	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer37945	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.756
rebuffer37956	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer37969	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer38114	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer3956	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer39903	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.162
rebuffer488	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer4910	resized	INVx8_ASAP7_75t_SL	INVx4_ASAP7_75t_R	0.000
rebuffer4946	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer5042	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer5246	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer5475	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer5571	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer6253	swapped	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer6607	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer6692	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer6693	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer6990	resized	INVx6_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer6999	moved	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.054
rebuffer738	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer7756	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.026
rebuffer7811	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer7928	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer8278	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer8339	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer837	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer9221	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer9279	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.350
rebuffer9318	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap13119	resized,moved	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	0.216
remap13122	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.162
remap14373	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.162
remap14478	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap14493	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
remap14590	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap14931	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap14946	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
remap15096	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap15160	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap15230	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap15754	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap17765	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap17781	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap17944	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap19374	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_L	0.000
remap20100	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L	0.000
remap20610	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.702
remap20771	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.054
remap20858	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap20945	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap21237	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap21340	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap22115	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
remap22125	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap22199	resized	AND2x4_ASAP7_75t_L	AND2x2_ASAP7_75t_R	0.000
remap22348	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap22492	resized,moved	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	1.296
remap23174	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap24937	moved	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_SL	0.054
remap25435	moved	AND2x4_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.054
remap26168	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.054
remap26812	swapped	AO22x1_ASAP7_75t_SL	AO22x1_ASAP7_75t_R	0.000
remap26895	resized	OR3x2_ASAP7_75t_SL	OR3x1_ASAP7_75t_SL	0.000
remap26999	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap27027	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.000
remap28113	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap28815	moved	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_SL	0.108
remap28840	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
remap28872	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
remap29097	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
remap29219	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap29417	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap29470	resized,moved	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	1.350
remap29479	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap29639	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
remap29779	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap29854	swapped	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_L	0.000
remap31129	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.540
remap31160	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap31219	resized,moved	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	0.054
remap31495	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
remap31694	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap31889	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap32572	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_R	0.000
remap32582	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap32810	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap32812	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap32864	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap32865	swapped	XNOR2x1_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_L	0.000
remap32869	swapped	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_R	0.000
remap32923	resized,moved	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	1.674
remap33037	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.054
remap33045	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.162
remap33247	resized	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.000
remap33282	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.270
remap35350	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
remap35417	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap35648	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap35684	resized,moved	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.594
remap35757	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap35766	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
remap36051	resized	NOR2x2_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.000
remap36066	resized,moved	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.054
remap36226	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap36267	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap36304	resized	NOR2x2_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.000
remap36367	resized	AND2x2_ASAP7_75t_SL	AND2x6_ASAP7_75t_L	0.000
remap36379	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.378
remap55320	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap55411	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
remap55463	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_L	0.000
remap55485	resized	AND2x6_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.000
remap55590	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap55847	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap55874	resized	XOR2x1_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.000
remap55886	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap55937	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap56093	moved	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_L	0.108
remap56276	resized	OR2x6_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
remap56388	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
remap56487	resized	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.000
remap56526	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap56662	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.702
remap56690	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_L	0.000
remap56697	moved	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_L	0.054
remap56787	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.054
remap56788	moved	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_SL	0.054
remap56849	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
remap56971	resized,moved	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	2.484
remap56975	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap57114	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
remap57250	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap57261	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_L	0.000
remap57264	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
remap57290	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap57327	resized	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.000
remap57330	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap57375	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.108
remap57376	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.108
remap57428	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap57436	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap57452	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
remap57494	swapped	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_R	0.000
remap57578	swapped	AND3x1_ASAP7_75t_SL	AND3x1_ASAP7_75t_R	0.000
remap58089	moved	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_SL	0.054
remap62214	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
remap62222	swapped	NOR3x1_ASAP7_75t_SL	NOR3x1_ASAP7_75t_R	0.000
remap62239	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
remap62249	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
remap62257	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
remap62262	moved	MAJx2_ASAP7_75t_L	MAJx2_ASAP7_75t_L	0.324
remap62394	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap62499	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.270
remap62564	resized	OR2x6_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.000
remap62681	resized	XOR2x2_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	0.000
remap62859	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap63213	swapped	OR2x6_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
remap63218	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap63298	resized	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
remap63406	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap63428	swapped	OR2x6_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
remap63483	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap63489	swapped	NOR3x1_ASAP7_75t_L	NOR3x1_ASAP7_75t_SL	0.000
remap63493	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap63543	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.108
remap63546	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.540
remap63586	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap63594	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap63610	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap63613	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap63620	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap63630	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
remap63644	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
remap63656	resized,moved	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.108
remap63724	resized	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap63728	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
remap63854	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap63865	moved	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.216
remap63867	resized,moved	NAND2x2_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.108
u_ack.drop_flags\[2\]$_DFF_P_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_ack.entry_nack\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.stage2_read\[2\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_admission.ing_grant$_SDFF_PP0_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_pools.entry\[3\]\[42\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.chase2_class\[2\]$_SDFF_PP0_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
u_sequencer.fill_pending\[1\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[2\]\[0\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[2\]\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[11\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.054
u_sequencer.length_value\[0\]\[3\]\[2\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[3\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[4\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[9\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[0\]\[9\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[13\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[5\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[6\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[1\]\[4\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[0\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[2\]\[10\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[2\]\[11\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[2\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[5\]\[10\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L	0.648
u_sequencer.length_value\[2\]\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[5\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[5\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[5\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[0\]\[13\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[0\]\[1\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[0\]\[5\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[1\]\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[2\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[4\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[4\]\[5\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[4\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[5\]\[4\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[2\]\[3\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[5\]\[5\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[5\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[5\]\[9\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[5\]\[0\]\[2\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.540
u_sequencer.length_value\[5\]\[0\]\[4\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[5\]\[0\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[1\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[2\]\[0\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[5\]\[2\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[6\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[8\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.270
u_sequencer.length_value\[5\]\[5\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[0\]\[5\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[0\]\[8\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[1\]\[5\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[2\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[3\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[6\]\[4\]\[12\]$_DFFE_PP_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.054
u_sequencer.length_value\[6\]\[5\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[5\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[0\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[1\]\[10\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[1\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[1\]\[3\]$_DFFE_PP_	resized,moved	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.054
u_sequencer.length_value\[7\]\[2\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[2\]\[9\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[5\]\[12\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[5\]\[5\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.main_hot\[0\]\[7\]$_SDFF_PP0_	resized	SDFHx4_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.next_hot\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.next_hot\[4\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.position_first\[1\]\[8\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_first\[1\]\[9\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_first\[3\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[3\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.position_second\[1\]\[5\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[1\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[1\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.position_second\[4\]\[2\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.position_second\[4\]\[7\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.position_second\[4\]\[8\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[6\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[6\]\[7\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_seq\[2\]\[2\]$_SDFFE_PP0P_	resized	SDFHx4_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_seq\[3\]\[0\]$_SDFFE_PP0P_	resized	SDFHx4_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.position_seq\[3\]\[5\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.position_seq\[7\]\[2\]$_SDFFE_PP0P_	resized	SDFHx4_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.position_seq\[7\]\[5\]$_SDFFE_PP0P_	resized	SDFHx4_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_seq\[7\]\[7\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[12\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[13\]$_DFF_P_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.request_chosen\[14\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[19\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[20\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[25\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[26\]$_DFF_P_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.request_chosen\[27\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[28\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.stage\[0\]\[2\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.stage\[0\]\[8\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.trail_depth\[0\]\[0\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.unsent_near\[2\]\[0\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.unsent_near\[5\]\[0\]$_SDFFE_PP0P_	swapped,moved	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.108
u_sequencer.unsent_near\[7\]\[1\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[5\]\[2\]$_SDFFE_PP0P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.324
u_sequencer.unsent_q\[5\]\[3\]$_SDFFE_PP0P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.378
u_sequencer.unsent_q\[5\]\[4\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[5\]\[5\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[5\]\[7\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[5\]\[8\]$_SDFFE_PP0P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_SL	0.648
u_sequencer.unsent_q\[5\]\[9\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[6\]\[1\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[6\]\[5\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
u_sequencer.unsent_q\[6\]\[7\]$_SDFFE_PP0P_	resized,moved	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.270
u_sequencer.unsent_q\[6\]\[9\]$_SDFFE_PP0P_	resized,moved	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.162
u_sequencer.unsent_q\[7\]\[4\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[7\]\[5\]$_SDFFE_PP0P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.324
