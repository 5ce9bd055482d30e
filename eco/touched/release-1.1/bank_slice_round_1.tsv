instance	actions	master_before	master_after	moved_um
_07508_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_07518_	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.108
_07608_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_07610_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_07615_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_07680_	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
_07687_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_07773_	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
_08442_	moved	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.054
_08461_	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
_08520_	swapped	INVx2_ASAP7_75t_R	INVx2_ASAP7_75t_L	0.000
_08522_	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
_08573_	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
_08605_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08650_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08681_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08687_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08731_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08744_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08768_	swapped	OR2x2_ASAP7_75t_L	OR2x2_ASAP7_75t_SL	0.000
_08780_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_08831_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_08897_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_08903_	swapped	AO332x2_ASAP7_75t_L	AO332x2_ASAP7_75t_SL	0.000
_08920_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09047_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_09094_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_09117_	swapped	AO332x2_ASAP7_75t_R	AO332x2_ASAP7_75t_L	0.000
_09136_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_09157_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_09159_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09163_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09233_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09276_	swapped	AO332x1_ASAP7_75t_R	AO332x1_ASAP7_75t_L	0.000
_09974_	swapped	AO32x1_ASAP7_75t_SL	AO32x1_ASAP7_75t_R	0.000
_10117_	swapped	NOR2x1_ASAP7_75t_L	NOR2x1_ASAP7_75t_SL	0.000
_11880_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.054
_11888_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.054
_11943_	moved	AO32x1_ASAP7_75t_R	AO32x1_ASAP7_75t_R	0.432
hold14633	resized	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.000
hold14634	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	4.266
hold14698	resized,moved	BUFx2_ASAP7_75t_R	BUFx4_ASAP7_75t_R	2.160
hold14806	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	1.566
hold14807	resized,moved	BUFx3_ASAP7_75t_SL	BUFx6f_ASAP7_75t_SL	0.864
hold15396	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15397	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15400	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15403	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15404	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15414	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15415	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15431	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15456	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15459	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15494	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15495	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15517	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15520	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15522	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15553	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15573	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15574	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15575	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15597	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15651	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold15657	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15724	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15729	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15731	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold15740	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15741	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold15753	resized,moved	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_SL	3.780
hold15809	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_SL	0.000
hold16653	added		BUFx2_ASAP7_75t_R	0.000
hold16654	added		BUFx2_ASAP7_75t_R	0.000
hold16655	added		BUFx2_ASAP7_75t_R	0.000
hold4735	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
hold4736	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
hold5385	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5386	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5533	resized	BUFx4_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.000
hold5697	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5700	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5759	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
hold5767	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
hold5768	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5769	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
hold5770	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
input2085	resized,moved	BUFx3_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	24.300
input2086	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	19.980
input2129	resized,moved	BUFx2_ASAP7_75t_R	BUFx4_ASAP7_75t_R	2.052
output3170	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
output3178	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	20.304
output3195	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	21.168
output3198	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	20.952
output3199	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3206	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3207	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3215	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3219	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3221	swapped,moved	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.108
output3227	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3232	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3243	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3244	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
output3248	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3265	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3266	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3273	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3274	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3283	moved	BUFx3_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.054
output3298	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3327	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3330	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3333	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3339	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3342	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3343	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3345	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3347	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3350	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3353	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3354	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3356	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3359	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3360	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3362	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3364	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3365	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3366	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3367	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3369	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3371	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3379	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3381	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3382	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3383	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3385	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3386	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3387	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3392	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3409	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3421	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3432	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3443	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3465	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3476	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3643	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3666	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3688	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3695	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3699	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3701	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3702	resized	BUFx3_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3707	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output3713	moved	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_L	0.054
output4080	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
output4148	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.108
rebuffer1001	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer1043	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1161	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
rebuffer1185	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1198	resized,moved	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_L	1.836
rebuffer1199	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer1227	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer1266	moved	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.054
rebuffer1370	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1406	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer1422	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer1429	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer1461	swapped	INVx4_ASAP7_75t_L	INVx4_ASAP7_75t_SL	0.000
rebuffer1464	swapped	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_SL	0.000
rebuffer1542	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1703	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1814	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1831	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer1951	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer2044	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer216	swapped	BUFx3_ASAP7_75t_L	BUFx3_ASAP7_75t_SL	0.000
rebuffer223	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer229	swapped	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L	0.000
rebuffer277	resized,moved	BUFx2_ASAP7_75t_SL	BUFx3_ASAP7_75t_L	0.054
rebuffer691	swapped	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_SL	0.000
rebuffer70	resized,moved	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_L	0.432
rebuffer75	moved	INVx3_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.054
rebuffer851	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer861	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer899	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer926	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer963	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_SL	0.000
rebuffer984	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
rebuffer990	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
rebuffer993	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
u_read.rd_out_data\[101\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[103\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[105\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.324
u_read.rd_out_data\[106\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[107\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[108\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[114\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[115\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.054
u_read.rd_out_data\[118\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[11\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[125\]$_DFF_P_	resized	SDFHx2_ASAP7_75t_SL	SDFHx4_ASAP7_75t_L	0.000
u_read.rd_out_data\[12\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[13\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	2.214
u_read.rd_out_data\[140\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[160\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_read.rd_out_data\[167\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[168\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[16\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	3.240
u_read.rd_out_data\[17\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	1.674
u_read.rd_out_data\[18\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[19\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	1.404
u_read.rd_out_data\[1\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	3.186
u_read.rd_out_data\[215\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[21\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	3.942
u_read.rd_out_data\[220\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[22\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.486
u_read.rd_out_data\[231\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[235\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.324
u_read.rd_out_data\[239\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_read.rd_out_data\[23\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[240\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	4.050
u_read.rd_out_data\[244\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[245\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[248\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.648
u_read.rd_out_data\[249\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[24\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[250\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[253\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[254\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.324
u_read.rd_out_data\[255\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[264\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[266\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_read.rd_out_data\[268\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[269\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[26\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[270\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.162
u_read.rd_out_data\[29\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.000
u_read.rd_out_data\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[31\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[33\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[36\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.702
u_read.rd_out_data\[4\]$_DFF_P_	resized	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.000
u_read.rd_out_data\[6\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	1.296
u_read.rd_out_data\[8\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[91\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_read.rd_out_data\[92\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.324
u_read.rd_out_data\[94\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_L	SDFHx4_ASAP7_75t_L	0.270
u_read.rd_out_data\[97\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[283\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[362\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[389\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[399\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	1.458
u_write.write_data\[423\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[438\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_write.write_data\[442\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.270
u_write.write_data\[444\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[473\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_write.write_data\[52\]$_DFF_P_	resized,moved	SDFHx1_ASAP7_75t_SL	SDFHx4_ASAP7_75t_SL	0.270
u_write.write_data\[95\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
