instance	actions	master_before	master_after	moved_um
_08069_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_08153_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
_08265_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_08309_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_08517_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_08524_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_08537_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_08541_	swapped,moved	AO32x2_ASAP7_75t_L	AO32x2_ASAP7_75t_SL	0.270
_08545_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_08568_	resized,moved	AO32x1_ASAP7_75t_SL	AO32x2_ASAP7_75t_SL	6.264
_08582_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_08603_	resized	AO332x2_ASAP7_75t_SL	AO332x1_ASAP7_75t_SL	0.000
_08654_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_08675_	resized,moved	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	1.782
_08687_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08709_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_08715_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08718_	resized	AND2x6_ASAP7_75t_R	AND2x4_ASAP7_75t_L	0.000
_08754_	moved	AO32x2_ASAP7_75t_SL	AO32x2_ASAP7_75t_SL	0.216
_08781_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08785_	resized,moved	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.054
_08795_	resized	AND2x4_ASAP7_75t_R	AND2x2_ASAP7_75t_SL	0.000
_08813_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_R	0.000
_08873_	resized	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.000
_08886_	swapped	AO332x2_ASAP7_75t_L	AO332x2_ASAP7_75t_SL	0.000
_08920_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_08944_	resized,moved	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.054
_08996_	resized,moved	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	0.054
_09007_	swapped	XOR2x2_ASAP7_75t_L	XOR2x2_ASAP7_75t_SL	0.000
_09030_	resized,moved	AO332x1_ASAP7_75t_L	AO332x2_ASAP7_75t_L	1.134
_09036_	resized	AO332x2_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09037_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09045_	resized	AO332x2_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09051_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09082_	resized	AO332x2_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09088_	resized	AO332x2_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09095_	moved	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_R	0.054
_09101_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09103_	swapped	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_L	0.000
_09114_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09122_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09164_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09175_	resized,moved	AO332x1_ASAP7_75t_R	AO332x2_ASAP7_75t_L	2.376
_09200_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09205_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09222_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_09256_	resized,moved	AO332x1_ASAP7_75t_R	AO332x2_ASAP7_75t_R	0.054
_09279_	resized	AO332x1_ASAP7_75t_R	AO332x2_ASAP7_75t_R	0.000
_09284_	swapped	AO332x2_ASAP7_75t_L	AO332x2_ASAP7_75t_SL	0.000
_09351_	swapped	XOR2x2_ASAP7_75t_R	XOR2x2_ASAP7_75t_L	0.000
_09486_	swapped	AND3x1_ASAP7_75t_R	AND3x1_ASAP7_75t_L	0.000
_09628_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_09884_	resized	XNOR2x1_ASAP7_75t_R	XNOR2x2_ASAP7_75t_R	0.000
_09968_	resized	XNOR2x1_ASAP7_75t_R	XNOR2x2_ASAP7_75t_R	0.000
_09978_	resized	AO32x1_ASAP7_75t_L	AO32x2_ASAP7_75t_R	0.000
_09996_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.054
_09999_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_10001_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_10017_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.054
_10025_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_10035_	moved	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_R	0.054
_10036_	moved	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_R	0.054
_10037_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_10124_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10140_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_10150_	swapped	FAx1_ASAP7_75t_R	FAx1_ASAP7_75t_L	0.000
_10152_	swapped	AND2x2_ASAP7_75t_R	AND2x2_ASAP7_75t_L	0.000
_11812_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.054
_11968_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.108
hold12046	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12047	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12055	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12061	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12062	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12063	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12094	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12101	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12121	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12122	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12124	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12220	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12656	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12675	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12713	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12714	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12864	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold12870	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold12872	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13177	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13188	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13261	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13273	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13350	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13602	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13603	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13604	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13608	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13627	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13680	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13681	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13699	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13726	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13732	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13764	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13765	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13791	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13803	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13828	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold13859	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13888	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold13964	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14112	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14113	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14114	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14408	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14633	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold14958	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.054
hold16103	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16132	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16145	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16151	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16155	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16187	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16205	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold16216	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16223	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16238	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16264	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16421	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16442	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16482	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16511	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16527	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16528	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold16534	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16542	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold16556	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold17267	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.108
hold17293	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold17294	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold17626	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold17632	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold4687	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold4724	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold4725	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold4855	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold4857	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold4866	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold4878	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5075	moved	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_R	0.054
hold5081	moved	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_R	0.054
hold5300	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5531	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5547	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5548	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5655	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5697	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5748	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5798	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.054
hold5813	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5877	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5879	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5893	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5896	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5903	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5907	resized,moved	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.054
hold5916	resized	BUFx4_ASAP7_75t_R	BUFx3_ASAP7_75t_R	0.000
hold5925	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5926	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5961	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5975	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6007	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6077	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6443	swapped	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_L	0.000
hold6450	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6487	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6534	swapped	BUFx4_ASAP7_75t_R	BUFx4_ASAP7_75t_L	0.000
hold6570	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6575	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6586	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6631	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6652	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6653	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6655	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6656	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6666	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold6738	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6752	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6774	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold6813	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold6840	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
input2076	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	23.382
input2085	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	21.816
input2086	resized,moved	BUFx2_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	21.114
output3854	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1003	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1005	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1011	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1016	resized	INVx4_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer1023	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1024	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.054
rebuffer1029	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1048	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1059	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1080	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer1087	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer1088	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1115	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1118	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	0.324
rebuffer1120	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer1122	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.054
rebuffer1124	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1141	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	4.104
rebuffer1143	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer1174	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1189	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1198	resized	INVx5_ASAP7_75t_R	INVx4_ASAP7_75t_SL	0.000
rebuffer1210	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1211	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1264	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer133	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1345	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1346	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1356	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer1357	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1362	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer1382	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1384	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1406	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer1410	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1424	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1430	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer1453	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer1454	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	1.134
rebuffer1460	resized,moved	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	2.592
rebuffer1461	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1562	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer1723	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1747	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1797	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1841	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.432
rebuffer1849	resized,moved	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	5.130
rebuffer1923	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1942	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer1985	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer2022	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer2035	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer2038	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer2046	resized	BUFx12f_ASAP7_75t_SL	BUFx3_ASAP7_75t_R	0.000
rebuffer2055	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer258	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer270	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer275	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer4679	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer4681	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer635	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer70	resized,moved	INVx2_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.648
rebuffer709	moved	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	0.054
rebuffer71	resized,moved	INVx3_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	23.490
rebuffer719	moved	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_L	0.270
rebuffer72	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer724	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer76	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer77	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer78	swapped,moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.270
rebuffer79	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer813	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer82	resized,moved	BUFx2_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	6.750
rebuffer834	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	2.970
rebuffer856	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.000
rebuffer866	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer868	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer870	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer882	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer885	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer888	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer890	resized	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_R	0.000
rebuffer914	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer918	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer926	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer936	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer940	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	1.998
rebuffer943	resized	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.000
rebuffer958	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
rebuffer960	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer973	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
remap4631	resized	INVx11_ASAP7_75t_L	INVx6_ASAP7_75t_SL	0.000
remap4632	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
u_write.write_data\[29\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[362\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[366\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[402\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[408\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[426\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[430\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[448\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[467\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[54\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
