-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
-y rtl
-y rtl/macros
+libext+.sv+.v
rtl/tridacna_pkg.sv
rtl/slice_ecc_pkg.sv
rtl/tridacna_rb.sv
tests/model/tridacna_model_pkg.sv
tests/tb/tb_agents_pkg.sv
tests/tb/tb_tridacna_rb.sv
