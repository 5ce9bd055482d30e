include = ["signoff/tridacna_rb.limits.toml", "signoff/tridacna_rb.bumps.toml"]
design = "designs/tridacna_rb.json"

[files]
synth = "build/flow/tridacna_rb/synth/tridacna_rb.v"
def = "build/flow/tridacna_rb/final.def"
gds = "build/flow/tridacna_rb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tridacna_rb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tridacna_rb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tridacna_rb/capture.sdc"]

# Hardened partitions
[[macro]]
name = "bank_slice"
lef = "build/flow/bank_slice/views/bank_slice.lef"
gds = "build/flow/bank_slice/final.gds"
lib = { slow = "build/flow/bank_slice/views/bank_slice_slow.lib", typical = "build/flow/bank_slice/views/bank_slice_typical.lib", fast = "build/flow/bank_slice/views/bank_slice_fast.lib" }

[[macro]]
name = "replay_ctrl"
lef = "build/flow/replay_ctrl/views/replay_ctrl.lef"
gds = "build/flow/replay_ctrl/final.gds"
lib = { slow = "build/flow/replay_ctrl/views/replay_ctrl_slow.lib", typical = "build/flow/replay_ctrl/views/replay_ctrl_typical.lib", fast = "build/flow/replay_ctrl/views/replay_ctrl_fast.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are joined after global placement"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "the raw resets reach only two-stage synchronizers, each domain's own and the divider's, which release them on their clock"

[[crossing]]
scheme = "static"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "capture"]
reason = "the tester holds both resets released through scan shift and capture"

# Power over the workload's measured window
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Inputs that the top does not read
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
         "s_axi_wdata[15]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "the writable register fields lie in bits 7 to 0, and INJECT's word and code-bit position in bits 10 to 8 and 22 to 16, so write data bits 15 to 11 and 31 to 23 and the strobe of byte lane 3 are never read"
