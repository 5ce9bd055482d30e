instance	actions	master_before	master_after	moved_um
_053003_	moved	NOR2x2_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.270
_057290_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_065526_	moved	AO22x2_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.162
_065527_	moved	INVx6_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.162
_066191_	moved	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_L	0.054
_068241_	resized,moved	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.054
_068329_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_L	0.000
_070709_	moved	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.054
_070888_	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.108
_073736_	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
_073805_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
_073807_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
_074013_	swapped	OA21x2_ASAP7_75t_SL	OA21x2_ASAP7_75t_R	0.000
_077355_	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
_077374_	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_SL	0.000
_078057_	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.162
_079473_	moved	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.054
_079575_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	2.376
_080118_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_080144_	moved	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_R	0.162
_080147_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_R	0.000
_080157_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_080159_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_080160_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_080164_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_080165_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_080251_	moved	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_L	0.054
_080805_	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.810
_080808_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
_081315_	moved	OA211x2_ASAP7_75t_R	OA211x2_ASAP7_75t_R	0.054
_082637_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_083731_	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
_084039_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
_084084_	moved	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_SL	0.108
_084103_	resized	AO221x1_ASAP7_75t_SL	AO221x2_ASAP7_75t_SL	0.000
_084540_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_084941_	resized	OR2x6_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.000
_084951_	resized	AO332x2_ASAP7_75t_SL	AO332x1_ASAP7_75t_SL	0.000
_085714_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_086325_	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
_086688_	moved	AO221x1_ASAP7_75t_SL	AO221x1_ASAP7_75t_SL	0.108
_086789_	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.054
_087177_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_087804_	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
hold_b0120066	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120067	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120068	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120069	added		BUFx2_ASAP7_75t_L	0.000
input9566	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.432
rebuffer10630	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer11531	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer119811	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer120070	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer120071	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer120072	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer120073	added		INVx1_ASAP7_75t_SL	0.000
rebuffer120074	added		INVx1_ASAP7_75t_SL	0.000
rebuffer120075	added		BUFx12f_ASAP7_75t_SL	0.000
rebuffer120077	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer120078	added		BUFx3_ASAP7_75t_R	0.000
rebuffer120085	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer12544	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer12747	resized	INVx5_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer16006	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer16275	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer19472	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer19872	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer22217	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer22233	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer22341	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer22376	resized	INVx5_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer22501	resized	BUFx12f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer22894	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer22898	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer22932	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer23411	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.162
rebuffer23843	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.108
rebuffer37131	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer37144	resized	BUFx3_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer37331	resized	BUFx3_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
rebuffer37557	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer37624	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer40347	moved	BUFx3_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.054
rebuffer40464	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer40695	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer40761	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer42605	moved	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_L	0.054
rebuffer42765	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer42776	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
rebuffer42897	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer42925	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer43030	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.810
rebuffer46689	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	1.296
rebuffer46693	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.756
rebuffer4734	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer48040	resized	BUFx6f_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer48065	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.270
rebuffer48087	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer48165	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer48174	resized,moved	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_L	0.054
rebuffer48197	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4841	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer4943	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer6177	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.108
rebuffer65189	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer65222	resized	BUFx6f_ASAP7_75t_SL	BUFx4_ASAP7_75t_SL	0.000
rebuffer65338	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.162
rebuffer65857	moved	BUFx3_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.162
rebuffer66104	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer66133	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer66135	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer66153	resized,moved	BUFx4_ASAP7_75t_SL	BUFx6f_ASAP7_75t_L	0.054
rebuffer66260	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer66299	resized	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer66301	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer66317	resized	INVx8_ASAP7_75t_SL	INVx5_ASAP7_75t_L	0.000
rebuffer66388	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer66393	resized	INVx8_ASAP7_75t_SL	INVx3_ASAP7_75t_R	0.000
rebuffer66429	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
rebuffer66496	resized	BUFx4f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer6791	moved	INVx6_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.108
rebuffer68439	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer68441	resized,moved	BUFx4f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.054
rebuffer68442	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer68493	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer68554	moved	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.054
rebuffer68615	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer68660	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer68673	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer68700	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer68801	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer68882	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.594
rebuffer68909	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer68923	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.108
rebuffer68926	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.108
rebuffer68931	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.324
rebuffer68937	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer68942	resized	BUFx6f_ASAP7_75t_SL	BUFx4f_ASAP7_75t_R	0.000
rebuffer68972	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.108
rebuffer68975	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer69010	resized,moved	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.054
rebuffer69011	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.216
rebuffer69081	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer71449	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer71452	resized	INVx3_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer71457	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
rebuffer71496	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer71568	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.054
rebuffer71691	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer71695	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_R	0.000
rebuffer71705	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer71835	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer71852	moved	INVx4_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.270
rebuffer71860	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer71878	resized,moved	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.270
rebuffer71887	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer71893	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer71894	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
rebuffer71911	moved	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.054
rebuffer71950	resized	BUFx6f_ASAP7_75t_SL	BUFx10_ASAP7_75t_SL	0.000
rebuffer71976	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.540
rebuffer71993	moved	BUFx3_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.054
rebuffer72005	resized	INVx11_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer72064	moved	BUFx2_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.108
rebuffer72097	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer72101	moved	BUFx6f_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.108
rebuffer72176	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.270
rebuffer72204	resized,moved	BUFx10_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.108
rebuffer8586	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.728
rebuffer8742	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap14744	resized,moved	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.054
remap15146	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.108
remap15229	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
remap15254	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
remap16541	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.054
remap17206	moved	XNOR2x1_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL	0.054
remap17839	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
remap17840	moved	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_L	0.054
remap18190	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.108
remap18192	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.108
remap18194	moved	AND2x4_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.054
remap18338	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap18500	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.054
remap18520	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap18622	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap18695	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap18961	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
remap34266	resized	INVx2_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
remap34325	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap34431	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap34962	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap36381	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.216
remap36489	moved	AO22x1_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.054
remap38111	swapped	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_R	0.000
remap38165	resized,moved	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.108
remap38419	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.810
remap38578	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap38584	moved	AND4x2_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.054
remap39341	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.054
remap39693	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap40114	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_R	0.000
remap40976	moved	XOR2x2_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.108
remap40987	swapped	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_R	0.000
remap41027	swapped	AND4x1_ASAP7_75t_SL	AND4x1_ASAP7_75t_R	0.000
remap41243	swapped	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_L	0.000
remap41244	moved	AO21x1_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.054
remap41339	resized,moved	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.216
remap41360	moved	XNOR2x1_ASAP7_75t_SL	XNOR2x1_ASAP7_75t_SL	0.054
remap41638	resized	AND2x6_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap42261	resized	NAND2x2_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
remap42475	resized	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.000
remap66736	moved	XOR2x2_ASAP7_75t_SL	XOR2x2_ASAP7_75t_SL	0.054
remap66757	moved	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_SL	0.108
remap66781	moved	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_L	0.054
remap66785	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	1.026
remap66792	moved	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.108
remap66828	moved	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_L	0.054
remap66870	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap67123	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
remap67162	moved	AND2x2_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.108
remap67201	moved	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_R	0.054
remap67289	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
remap67404	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.378
remap67441	moved	OR4x1_ASAP7_75t_SL	OR4x1_ASAP7_75t_SL	0.054
remap67633	moved	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_R	0.054
remap67634	moved	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.054
remap67707	moved	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.108
remap67708	moved	INVx4_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.108
remap68214	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_L	0.000
u_ack.entry_end_low\[33\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.entry_end_low\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_ack.entry_seq\[111\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_ack.entry_seq\[60\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_ack.entry_seq\[62\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.entry_seq\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.bypass_class\[2\]$_SDFFE_PP0P_	moved	SDFHx4_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.270
u_sequencer.chase1_hot\[7\]$_SDFF_PP0_	moved	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_R	0.270
u_sequencer.length_valid\[0\]\[1\]$_SDFF_PP0_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_valid\[0\]\[2\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[0\]\[3\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_valid\[0\]\[5\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[0\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[2\]\[10\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[2\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[2\]\[5\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[2\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[3\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[3\]\[7\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[3\]\[9\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[13\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[5\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[5\]\[9\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[4\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[5\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[7\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[9\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[0\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[11\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[6\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[11\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[9\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[3\]\[13\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[1\]\[4\]\[10\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[5\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[6\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[9\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[2\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[8\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[2\]\[2\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[2\]\[2\]\[4\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[2\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[7\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[6\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[3\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[4\]\[2\]\[12\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.054
u_sequencer.length_value\[4\]\[4\]\[4\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_SL	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[5\]\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.limit\[1\]\[1\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_first\[1\]\[3\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_first\[1\]\[7\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[3\]$_DFFE_PP_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.position_seq\[0\]\[5\]$_SDFFE_PP0P_	resized	SDFHx4_ASAP7_75t_SL	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.trail_depth\[2\]\[1\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx1_ASAP7_75t_SL	0.000
