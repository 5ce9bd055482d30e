instance	actions	master_before	master_after	moved_um
_073831_	resized	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_SL	0.000
_074198_	resized	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.000
_080924_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_083842_	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
_084659_	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_085068_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_085212_	swapped	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_SL	0.000
_087969_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_088305_	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer10113	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer10666	resized,moved	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.108
rebuffer11223	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer11226	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.162
rebuffer11425	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer11443	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer15170	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer16073	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer18326	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer20727	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.080
rebuffer20774	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer20816	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.810
rebuffer22133	resized	BUFx4f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer25616	moved	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer25625	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer29028	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer44943	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer47039	resized	BUFx4_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer47287	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer47332	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer47347	resized	BUFx4f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer47358	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer47407	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	1.782
rebuffer47410	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer49477	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.810
rebuffer51003	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer51015	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer57172	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer57189	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer57245	resized,moved	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer57255	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer57257	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer57301	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer57331	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer57333	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer57447	resized,moved	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer57514	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer57574	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer60346	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.540
rebuffer60347	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer7566	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer7712	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
remap13410	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap13700	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap13943	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap14405	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap14442	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap17521	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap19242	swapped	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_L	0.000
remap19436	swapped	AND3x2_ASAP7_75t_R	AND3x2_ASAP7_75t_L	0.000
remap19921	resized	INVx6_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
remap23044	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.270
remap24865	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap32587	swapped	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
remap33186	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
remap34550	resized	OR4x1_ASAP7_75t_SL	OR4x2_ASAP7_75t_SL	0.000
remap34633	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap34646	swapped	XOR2x1_ASAP7_75t_L	XOR2x1_ASAP7_75t_SL	0.000
remap35303	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
remap35571	resized	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.000
remap35803	swapped	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_R	0.000
remap35822	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.270
remap43215	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap44049	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	2.106
remap54912	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
remap55085	swapped	AO221x1_ASAP7_75t_R	AO221x1_ASAP7_75t_SL	0.000
remap56010	resized	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[2\]\[8\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[1\]\[2\]\[9\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[0\]\[4\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[1\]\[0\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[1\]\[13\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[0\]\[3\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.054
u_sequencer.position_seq\[4\]\[2\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
