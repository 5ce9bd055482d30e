instance	actions	master_before	master_after	moved_um
_056683_	swapped	AND2x2_ASAP7_75t_L	AND2x2_ASAP7_75t_SL	0.000
_077201_	swapped	AO32x1_ASAP7_75t_L	AO32x1_ASAP7_75t_SL	0.000
_077218_	swapped	AOI22x1_ASAP7_75t_L	AOI22x1_ASAP7_75t_SL	0.000
_077448_	swapped	AO221x1_ASAP7_75t_L	AO221x1_ASAP7_75t_SL	0.000
g_desc\[7\].u_port.sram_addr\[3\]$_DFF_P_	swapped	SDFHx2_ASAP7_75t_L	SDFHx2_ASAP7_75t_SL	0.000
remap26844	swapped	NAND2x1_ASAP7_75t_L	NAND2x1_ASAP7_75t_SL	0.000
u_sequencer.look_request_seq\[7\]$_DFFE_PP_	swapped	SDFHx1_ASAP7_75t_R	SDFHx1_ASAP7_75t_L	0.000
