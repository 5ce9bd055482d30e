instance	actions	master_before	master_after	moved_um
_048262_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_048945_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_050229_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
_057015_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_062535_	resized	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.000
_066961_	swapped	AO221x2_ASAP7_75t_L	AO221x2_ASAP7_75t_SL	0.000
_066990_	resized	AO32x2_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_068643_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_070318_	moved	OA331x1_ASAP7_75t_SL	OA331x1_ASAP7_75t_SL	0.054
_071218_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_074193_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_075065_	resized	XNOR2x1_ASAP7_75t_L	XNOR2x2_ASAP7_75t_SL	0.000
_075072_	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
_075079_	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.270
_075109_	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.108
_076735_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.216
_076867_	moved	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_SL	0.216
_076915_	resized,moved	NOR3x1_ASAP7_75t_SL	NOR3x2_ASAP7_75t_SL	2.106
_076916_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_076931_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.782
_076992_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
_077057_	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_077345_	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
_078676_	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_078677_	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_082645_	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.540
g_walker\[0\].u_walker.count\[1\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
input9297	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer14903	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.054
rebuffer19475	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer21602	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
rebuffer22574	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer23532	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer28004	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.756
rebuffer3258	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.756
rebuffer3453	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer34756	resized	BUFx3_ASAP7_75t_SL	BUFx8_ASAP7_75t_SL	0.000
rebuffer34818	resized	BUFx4_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer34837	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer34920	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.810
rebuffer37515	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
rebuffer37925	resized	INVx6_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer38052	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer38118	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.540
rebuffer3851	resized,moved	INVx5_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.378
rebuffer41851	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.566
rebuffer42110	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer44555	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.756
rebuffer44748	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer44805	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer44807	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer5198	resized	INVx2_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.000
rebuffer5201	resized	INVx2_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.000
rebuffer53455	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer53457	added		BUFx2_ASAP7_75t_R	0.000
rebuffer53458	added		BUFx2_ASAP7_75t_SL	0.000
rebuffer53459	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer53461	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer8173	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer8245	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer8884	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer9185	resized	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer9238	resized	INVx6_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
remap13168	moved	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_SL	0.216
remap13730	resized	OR3x4_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.000
remap13959	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.324
remap14042	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
remap15357	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.054
remap15360	moved	AND2x4_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.054
remap15436	swapped	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_SL	0.000
remap15540	moved	AND3x2_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.216
remap18401	resized	OR4x2_ASAP7_75t_SL	OR4x1_ASAP7_75t_SL	0.000
remap18408	resized,moved	OR3x1_ASAP7_75t_SL	OR3x2_ASAP7_75t_SL	0.270
remap20119	swapped	AO21x1_ASAP7_75t_R	AO21x1_ASAP7_75t_L	0.000
remap20557	resized	XNOR2x2_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL	0.000
remap20723	moved	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_SL	0.108
remap20769	moved	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_SL	0.108
remap20846	resized	OR4x2_ASAP7_75t_L	OR4x1_ASAP7_75t_L	0.000
remap20864	resized,moved	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_R	1.080
remap20973	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_L	0.000
remap21145	swapped	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_R	0.000
remap22917	swapped	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_R	0.000
remap23038	resized	INVx5_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap23107	swapped	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_L	0.000
remap26259	moved	OA21x2_ASAP7_75t_R	OA21x2_ASAP7_75t_R	0.108
remap26304	moved	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_SL	0.108
remap29065	moved	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_L	0.054
remap29118	swapped,moved	AOI21x1_ASAP7_75t_R	AOI21x1_ASAP7_75t_L	0.270
remap29125	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap29191	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
remap29338	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
remap29356	swapped	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_R	0.000
remap29387	swapped	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
u_ack.stage1_asked\[3\]$_DFF_P_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.108
u_sequencer.length_value\[2\]\[1\]\[2\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.unsent_q\[2\]\[8\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
