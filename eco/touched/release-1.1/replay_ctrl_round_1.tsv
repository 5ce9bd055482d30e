instance	actions	master_before	master_after	moved_um
_049854_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_R	0.000
_050204_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_050441_	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.216
_053458_	swapped	AND3x1_ASAP7_75t_L	AND3x1_ASAP7_75t_SL	0.000
_055155_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_055852_	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
_058284_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_063170_	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_R	0.000
_063616_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_064109_	resized,moved	INVx2_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.540
_065654_	swapped	FAx1_ASAP7_75t_L	FAx1_ASAP7_75t_SL	0.000
_066465_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_066820_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_067507_	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
_067508_	swapped	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_SL	0.000
_068023_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_068069_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_068107_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.540
_068510_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_068512_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_070518_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_070519_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_070544_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_070572_	resized	AO32x1_ASAP7_75t_L	AO32x2_ASAP7_75t_R	0.000
_071222_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_071345_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_073834_	swapped	OA332x1_ASAP7_75t_R	OA332x1_ASAP7_75t_L	0.000
_074183_	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_R	0.000
_074832_	swapped	NOR2x1_ASAP7_75t_R	NOR2x1_ASAP7_75t_L	0.000
_075002_	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
_075101_	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
_075106_	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_075168_	resized,moved	OA332x1_ASAP7_75t_SL	OA332x2_ASAP7_75t_SL	0.540
_075173_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.324
_075206_	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
_075235_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_075245_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075297_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_075316_	resized	AND4x1_ASAP7_75t_L	AND4x2_ASAP7_75t_L	0.000
_075334_	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
_075348_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075388_	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
_075401_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075408_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075411_	swapped	OA21x2_ASAP7_75t_L	OA21x2_ASAP7_75t_SL	0.000
_075423_	swapped	AO222x2_ASAP7_75t_R	AO222x2_ASAP7_75t_L	0.000
_075433_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_075458_	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
_075603_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075658_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_075780_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_075788_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075796_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_075799_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075826_	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
_075830_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075835_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075836_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_075839_	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
_075840_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_076157_	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
_076177_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_076249_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_076289_	resized	XOR2x1_ASAP7_75t_L	XOR2x2_ASAP7_75t_L	0.000
_076593_	swapped	OR5x1_ASAP7_75t_L	OR5x1_ASAP7_75t_SL	0.000
_077260_	swapped	AO331x1_ASAP7_75t_L	AO331x1_ASAP7_75t_SL	0.000
_077825_	swapped	MAJx2_ASAP7_75t_R	MAJx2_ASAP7_75t_L	0.000
_077826_	swapped	MAJx2_ASAP7_75t_R	MAJx2_ASAP7_75t_L	0.000
_077829_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_078027_	swapped	AO332x1_ASAP7_75t_SL	AO332x1_ASAP7_75t_R	0.000
_078653_	swapped	OA211x2_ASAP7_75t_R	OA211x2_ASAP7_75t_L	0.000
_079952_	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
_080191_	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
_080451_	swapped	OR4x1_ASAP7_75t_L	OR4x1_ASAP7_75t_SL	0.000
_083422_	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
_083842_	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_083865_	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.540
_084610_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_084636_	resized	AND4x1_ASAP7_75t_SL	AND4x2_ASAP7_75t_SL	0.000
_084742_	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
_084920_	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
_085100_	swapped	OAI22x1_ASAP7_75t_SL	OAI22x1_ASAP7_75t_L	0.000
_085199_	swapped	OA222x2_ASAP7_75t_R	OA222x2_ASAP7_75t_L	0.000
_085577_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_085593_	swapped	OA332x1_ASAP7_75t_R	OA332x1_ASAP7_75t_L	0.000
_086830_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_086966_	resized,moved	AO332x1_ASAP7_75t_SL	AO332x2_ASAP7_75t_SL	0.054
_087136_	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
_088112_	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
_088152_	swapped	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_L	0.000
_088732_	resized	AO21x2_ASAP7_75t_SL	AO21x1_ASAP7_75t_SL	0.000
g_desc\[1\].u_port.read_source\[0\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_desc\[5\].u_port.read_source\[0\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_desc\[6\].u_port.read_source\[0\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
g_desc\[7\].u_port.read_source\[0\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
g_link\[1\].u_port.read_addr\[4\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
g_link\[2\].u_port.lk_wdata\[1\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
input9171	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	2.862
output9514	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.270
rebuffer10514	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer10832	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer11425	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.270
rebuffer11460	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer11538	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer11959	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer11976	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer16003	resized,moved	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.648
rebuffer16004	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.702
rebuffer16011	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_SL	0.000
rebuffer16070	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer16073	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer16076	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer16138	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	1.026
rebuffer1784	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer18535	resized,moved	INVx2_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.594
rebuffer18659	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer18697	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer20582	resized	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer20652	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer22057	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer22133	resized,moved	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.054
rebuffer23843	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.756
rebuffer25476	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer25769	resized,moved	INVx1_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	1.944
rebuffer25772	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer25796	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer25861	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer26029	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer26056	resized,moved	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	1.296
rebuffer2728	resized	INVx4_ASAP7_75t_L	INVx1_ASAP7_75t_R	0.000
rebuffer29206	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer31756	resized	INVx5_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer31886	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_L	0.000
rebuffer34117	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer34208	resized	BUFx6f_ASAP7_75t_SL	BUFx5_ASAP7_75t_SL	0.000
rebuffer34275	resized,moved	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.216
rebuffer34490	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer3642	swapped	BUFx6f_ASAP7_75t_L	BUFx6f_ASAP7_75t_SL	0.000
rebuffer4362	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer44906	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	3.834
rebuffer44943	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer44948	resized,moved	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.108
rebuffer45062	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.972
rebuffer45064	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.216
rebuffer45192	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.486
rebuffer47182	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer47214	resized	INVx4_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer47288	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	2.484
rebuffer47289	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer47291	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer4733	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer47349	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.648
rebuffer47350	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer47358	resized	INVx2_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer47360	resized	INVx6_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer47379	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer4835	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_R	0.000
rebuffer49229	resized	INVx8_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer49322	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer49412	resized	BUFx3_ASAP7_75t_SL	BUFx2_ASAP7_75t_L	0.000
rebuffer49507	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.702
rebuffer49509	resized	INVx6_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer49547	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer49572	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer5100	resized	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.000
rebuffer51015	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.702
rebuffer5493	resized	INVx3_ASAP7_75t_R	INVx2_ASAP7_75t_R	0.000
rebuffer558	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer56809	resized,moved	INVx1_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer56827	resized	INVx2_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer57123	resized	BUFx5_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer57189	resized	INVx3_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.000
rebuffer57191	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer57208	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer57219	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer57220	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.648
rebuffer57259	resized	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer57435	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
rebuffer57461	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer60290	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.054
rebuffer60335	resized	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer60347	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.000
rebuffer60381	resized	BUFx6f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer60476	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.918
rebuffer60497	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.054
rebuffer60515	resized	INVx4_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer60516	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.540
rebuffer6210	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer6336	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	2.268
rebuffer824	resized,moved	INVx3_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.594
rebuffer8706	resized	INVx2_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer8882	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.216
rebuffer9933	resized	BUFx5_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
remap13101	resized	OR2x6_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
remap13115	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
remap13300	swapped	AND5x1_ASAP7_75t_L	AND5x1_ASAP7_75t_SL	0.000
remap13323	swapped	OR3x1_ASAP7_75t_L	OR3x1_ASAP7_75t_SL	0.000
remap13381	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
remap13385	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
remap14286	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap14343	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap16531	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.918
remap16652	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap16661	swapped	AO22x1_ASAP7_75t_SL	AO22x1_ASAP7_75t_R	0.000
remap16944	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap17105	swapped	AOI221x1_ASAP7_75t_L	AOI221x1_ASAP7_75t_SL	0.000
remap17530	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.810
remap19620	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
remap19743	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap20078	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap20097	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap21318	swapped	AND4x1_ASAP7_75t_L	AND4x1_ASAP7_75t_SL	0.000
remap21481	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap21652	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	1.242
remap22854	resized	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.000
remap23040	swapped	AOI22x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_SL	0.000
remap23429	resized	AND3x1_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap24366	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
remap24881	resized,moved	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.216
remap32172	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
remap33064	swapped	NAND3x1_ASAP7_75t_L	NAND3x1_ASAP7_75t_SL	0.000
remap33371	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
remap33707	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
remap34625	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap35108	resized	AO21x1_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.000
remap35237	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_R	0.000
remap35303	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap35576	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap35612	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap35734	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
remap43057	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_SL	0.324
remap43058	moved	INVx4_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
remap43164	moved	XOR2x1_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	0.162
remap43215	swapped	OAI21x1_ASAP7_75t_SL	OAI21x1_ASAP7_75t_R	0.000
remap43222	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.972
remap43450	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
remap43776	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap43802	swapped	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_SL	0.000
remap44179	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.108
remap54399	resized	AND2x6_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap54448	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.756
remap54573	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap54684	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
remap54830	resized	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	0.000
remap54852	resized	AND2x4_ASAP7_75t_L	AND2x2_ASAP7_75t_R	0.000
remap54886	resized	AO22x2_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap55212	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap55552	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
remap55554	swapped	OAI21x1_ASAP7_75t_R	OAI21x1_ASAP7_75t_L	0.000
remap55601	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.108
remap55615	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	1.782
remap55629	resized,moved	NAND2x1_ASAP7_75t_SL	NAND2x2_ASAP7_75t_SL	1.674
remap55631	resized,moved	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.108
remap55660	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap55705	swapped	AO31x2_ASAP7_75t_L	AO31x2_ASAP7_75t_SL	0.000
remap55707	swapped	OAI21x1_ASAP7_75t_L	OAI21x1_ASAP7_75t_SL	0.000
remap55710	resized	OR2x4_ASAP7_75t_SL	OR2x6_ASAP7_75t_L	0.000
remap55823	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap56126	swapped	AOI22x1_ASAP7_75t_SL	AOI22x1_ASAP7_75t_L	0.000
remap56237	resized	OR2x2_ASAP7_75t_SL	OR2x6_ASAP7_75t_SL	0.000
remap56326	resized	NOR2x1_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.000
remap56694	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
u_ack.drop_flags\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_loop.end_described_copy$_DFF_P_	resized	SDFHx4_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.kept_more_length\[0\]\[50\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[5\]\[4\]\[6\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[0\]\[12\]$_DFFE_PP_	resized,moved	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.270
u_sequencer.length_value\[6\]\[0\]\[2\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[0\]\[6\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[1\]\[2\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[6\]\[3\]\[12\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[0\]\[12\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[0\]\[6\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_seq\[2\]\[7\]$_SDFFE_PP0P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
u_sequencer.position_seq\[3\]\[4\]$_SDFFE_PP0P_	resized	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.000
u_sequencer.unsent_q\[4\]\[9\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.unsent_q\[6\]\[8\]$_SDFFE_PP0P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.window_cell\[0\]\[8\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
