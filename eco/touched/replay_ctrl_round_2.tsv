instance	actions	master_before	master_after	moved_um
_082856_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_082859_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_083721_	swapped	AO332x1_ASAP7_75t_L	AO332x1_ASAP7_75t_SL	0.000
_084978_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_085271_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_085435_	swapped	OA332x1_ASAP7_75t_L	OA332x1_ASAP7_75t_SL	0.000
_085684_	swapped	OA22x2_ASAP7_75t_L	OA22x2_ASAP7_75t_SL	0.000
_085924_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_086173_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
_086355_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
_086695_	swapped	AO222x2_ASAP7_75t_L	AO222x2_ASAP7_75t_SL	0.000
hold_b0120036	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120037	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120038	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120039	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120040	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120041	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120042	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120043	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120044	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120045	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120046	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120047	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120048	added		BUFx2_ASAP7_75t_L	0.000
hold_b0120049	added		BUFx2_ASAP7_75t_L	0.000
rebuffer71881	swapped	INVx2_ASAP7_75t_L	INVx2_ASAP7_75t_SL	0.000
remap35590	swapped	INVx1_ASAP7_75t_R	INVx1_ASAP7_75t_L	0.000
remap42259	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
u_ack.entry_end_low\[41\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.entry_seq\[102\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.entry_seq\[60\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_ack.entry_seq\[75\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_loop.seq_described$_DFF_P_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[1\]\[3\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_valid\[7\]\[3\]$_SDFF_PP0_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[2\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[2\]\[12\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[2\]\[1\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[2\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[13\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[1\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[2\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[5\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[4\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[4\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[0\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[13\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[5\]$_DFFE_PP_	swapped	SDFHx4_ASAP7_75t_R	SDFHx4_ASAP7_75t_L	0.000
u_sequencer.length_value\[0\]\[5\]\[9\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[0\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[12\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[1\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[4\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[5\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[0\]\[9\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[11\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[1\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[1\]\[2\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[3\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[1\]\[6\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[2\]\[11\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[6\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[2\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[2\]\[9\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[3\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[3\]\[10\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[11\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[3\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[3\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[4\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[1\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[5\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[4\]\[9\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[1\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[4\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[6\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[1\]\[5\]\[7\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[1\]\[5\]\[8\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[2\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[4\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[2\]\[5\]\[4\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[0\]\[10\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[0\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[0\]\[13\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[10\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[1\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[4\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[1\]\[9\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[2\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[3\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[2\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[3\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[3\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[4\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[3\]\[5\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[3\]\[5\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[0\]\[13\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[1\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[1\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[2\]\[10\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[3\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[3\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[3\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[3\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[4\]\[4\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[4\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[4\]\[5\]\[12\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.length_value\[4\]\[5\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[1\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[3\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[5\]\[4\]\[9\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[5\]\[5\]\[0\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_L	SDFHx3_ASAP7_75t_SL	0.000
u_sequencer.length_value\[6\]\[1\]\[1\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[1\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[2\]\[12\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[6\]\[2\]\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[4\]\[11\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[5\]\[10\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.length_value\[7\]\[5\]\[13\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[5\]\[2\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.length_value\[7\]\[5\]\[6\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.lookable\[3\]\[4\]$_DFF_P_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.meta_fifo\[2\]\[6\]$_SDFF_PP0_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.meta_fifo\[3\]\[2\]$_SDFF_PP0_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_first\[1\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_first\[1\]\[7\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_first\[6\]\[8\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_L	SDFHx1_ASAP7_75t_SL	0.000
u_sequencer.position_second\[1\]\[3\]$_DFFE_PP_	swapped	SDFHx3_ASAP7_75t_R	SDFHx3_ASAP7_75t_L	0.000
u_sequencer.position_second\[5\]\[7\]$_DFFE_PP_	swapped	SDFHx2_ASAP7_75t_R	SDFHx2_ASAP7_75t_L	0.000
u_sequencer.position_second\[6\]\[0\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
u_sequencer.trail_depth\[0\]\[0\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
