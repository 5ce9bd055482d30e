instance	actions	master_before	master_after	moved_um
_057272_	moved	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_R	0.054
_067502_	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_SL	0.000
_068014_	moved	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_L	0.378
_070688_	moved	NAND2x1_ASAP7_75t_R	NAND2x1_ASAP7_75t_R	0.054
_070739_	swapped	XNOR2x2_ASAP7_75t_L	XNOR2x2_ASAP7_75t_R	0.000
_074898_	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
_078761_	moved	OA211x2_ASAP7_75t_L	OA211x2_ASAP7_75t_L	0.054
_078784_	moved	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_L	0.054
_078786_	moved	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_L	0.054
_079141_	moved	OA331x1_ASAP7_75t_L	OA331x1_ASAP7_75t_L	0.270
_080814_	resized	INVx6_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
_082946_	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_L	0.000
_083187_	resized	OR2x2_ASAP7_75t_SL	OR2x4_ASAP7_75t_SL	0.000
_083401_	moved	AO33x2_ASAP7_75t_L	AO33x2_ASAP7_75t_L	0.270
_083559_	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_084797_	resized,moved	INVx4_ASAP7_75t_SL	INVx5_ASAP7_75t_SL	0.054
_085130_	resized	INVx2_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
_086555_	swapped	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_SL	0.000
_087214_	resized,moved	AND3x2_ASAP7_75t_SL	AND3x4_ASAP7_75t_L	0.270
_087221_	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
hold104941	moved	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_R	0.054
rebuffer105107	added		BUFx6f_ASAP7_75t_SL	0.000
rebuffer105110	added		BUFx2_ASAP7_75t_SL	0.000
rebuffer105111	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105113	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105114	added		BUFx3_ASAP7_75t_SL	0.000
rebuffer105117	added		BUFx3_ASAP7_75t_R	0.000
rebuffer12597	resized,moved	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.054
rebuffer15814	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer19069	resized	BUFx4f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer19090	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer23551	resized	INVx8_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer23575	resized	INVx4_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.000
rebuffer27973	resized	INVx5_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer30530	resized	BUFx4f_ASAP7_75t_SL	BUFx3_ASAP7_75t_SL	0.000
rebuffer30822	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_SL	0.000
rebuffer3173	moved	INVx3_ASAP7_75t_L	INVx3_ASAP7_75t_L	0.054
rebuffer32264	resized	INVx6_ASAP7_75t_SL	INVx8_ASAP7_75t_SL	0.000
rebuffer32455	resized	INVx4_ASAP7_75t_SL	INVx6_ASAP7_75t_SL	0.000
rebuffer33841	swapped	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
rebuffer39922	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_SL	0.000
rebuffer6715	resized	BUFx6f_ASAP7_75t_SL	BUFx12f_ASAP7_75t_L	0.000
rebuffer6716	moved	INVx3_ASAP7_75t_SL	INVx3_ASAP7_75t_SL	0.108
rebuffer6933	resized,moved	INVx8_ASAP7_75t_SL	INVx11_ASAP7_75t_SL	0.108
rebuffer7896	resized	BUFx3_ASAP7_75t_SL	BUFx4f_ASAP7_75t_SL	0.000
rebuffer8097	resized	INVx2_ASAP7_75t_SL	INVx1_ASAP7_75t_R	0.000
remap13541	moved	AOI21x1_ASAP7_75t_L	AOI21x1_ASAP7_75t_L	0.054
remap13923	resized	XNOR2x1_ASAP7_75t_SL	XNOR2x2_ASAP7_75t_L	0.000
remap14619	moved	AO22x1_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.324
remap14850	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap18297	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap20745	moved	AO21x2_ASAP7_75t_SL	AO21x2_ASAP7_75t_SL	0.270
remap20904	resized	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.000
remap22738	resized	AO22x2_ASAP7_75t_SL	AO22x1_ASAP7_75t_SL	0.000
remap25626	resized,moved	AO22x1_ASAP7_75t_SL	AO22x2_ASAP7_75t_SL	0.054
remap28717	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.270
remap28718	moved	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_L	0.054
remap29462	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap33045	resized	OR2x6_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.000
remap35887	moved	NAND2x1_ASAP7_75t_SL	NAND2x1_ASAP7_75t_SL	0.054
remap36380	moved	AND3x1_ASAP7_75t_SL	AND3x1_ASAP7_75t_SL	0.054
remap55125	moved	NOR3x1_ASAP7_75t_SL	NOR3x1_ASAP7_75t_SL	0.054
remap55950	moved	NOR2x1_ASAP7_75t_SL	NOR2x1_ASAP7_75t_SL	0.054
remap56655	moved	OR2x2_ASAP7_75t_SL	OR2x2_ASAP7_75t_SL	0.162
remap56721	moved	AO21x1_ASAP7_75t_L	AO21x1_ASAP7_75t_L	0.054
remap56722	moved	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_L	0.054
remap56907	moved	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_L	0.054
remap56932	resized	AND2x2_ASAP7_75t_SL	AND2x4_ASAP7_75t_L	0.000
remap57974	swapped	AOI221x1_ASAP7_75t_SL	AOI221x1_ASAP7_75t_L	0.000
remap62563	swapped	AO22x1_ASAP7_75t_L	AO22x1_ASAP7_75t_SL	0.000
remap62858	moved	XOR2x1_ASAP7_75t_SL	XOR2x1_ASAP7_75t_SL	0.054
remap63213	resized	OR2x6_ASAP7_75t_L	OR2x4_ASAP7_75t_SL	0.000
remap63253	moved	NOR2x2_ASAP7_75t_SL	NOR2x2_ASAP7_75t_SL	0.054
remap63407	resized	AND2x4_ASAP7_75t_SL	AND2x6_ASAP7_75t_SL	0.000
remap63422	resized	INVx3_ASAP7_75t_SL	INVx4_ASAP7_75t_SL	0.000
remap63546	resized	AND3x4_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.000
remap63700	resized	AND2x4_ASAP7_75t_SL	AND2x2_ASAP7_75t_SL	0.000
remap63711	moved	AND3x2_ASAP7_75t_SL	AND3x2_ASAP7_75t_SL	0.324
remap63838	swapped	AOI21x1_ASAP7_75t_SL	AOI21x1_ASAP7_75t_R	0.000
u_ack.drop_flags\[2\]$_DFF_P_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[8\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx2_ASAP7_75t_R	0.000
u_sequencer.length_value\[2\]\[5\]\[10\]$_DFFE_PP_	resized	SDFHx2_ASAP7_75t_L	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[0\]\[4\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[0\]\[0\]$_DFFE_PP_	resized	SDFHx1_ASAP7_75t_R	SDFHx3_ASAP7_75t_R	0.000
u_sequencer.length_value\[7\]\[5\]\[5\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.position_first\[1\]\[8\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[11\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[12\]$_DFF_P_	resized	SDFHx3_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[14\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[24\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.request_chosen\[25\]$_DFF_P_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[27\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.request_chosen\[2\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.request_kept\[0\]$_DFF_P_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.trail_depth\[0\]\[0\]$_DFF_P_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
