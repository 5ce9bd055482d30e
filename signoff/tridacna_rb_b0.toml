include = ["signoff/tridacna_rb_b0.limits.toml", "signoff/tridacna_rb.bumps.toml"]
design = "designs/tridacna_rb.json"

[files]
synth = "build/flow/tridacna_rb/synth/tridacna_rb.v"
def = "build/flow_b0/tridacna_rb/final.def"
gds = "build/flow_b0/tridacna_rb/final.gds"

# The A0 layout at netlist freeze, which the ECO rounds started from
[frozen]
start = "build/flow_b0/tridacna_rb/a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 is met by timing ECO rounds on the routed A0 database alone: sizes, threshold swaps, buffers and the moves that legalize them"

[[mode]]
name = "func"
sdc = ["constraints/tridacna_rb/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tridacna_rb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tridacna_rb/capture.sdc"]

# Hardened partitions
[[macro]]
name = "bank_slice"
lef = "build/flow_b0/bank_slice/views/bank_slice.lef"
gds = "build/flow_b0/bank_slice/final.gds"
report = "build/signoff_b0/bank_slice/report.json"
lib = { slow = "build/flow_b0/bank_slice/views/bank_slice_slow.lib", typical = "build/flow_b0/bank_slice/views/bank_slice_typical.lib", fast = "build/flow_b0/bank_slice/views/bank_slice_fast.lib" }

[[macro]]
name = "replay_ctrl"
lef = "build/flow_b0/replay_ctrl/views/replay_ctrl.lef"
gds = "build/flow_b0/replay_ctrl/final.gds"
report = "build/signoff_b0/replay_ctrl/report.json"
lib = { slow = "build/flow_b0/replay_ctrl/views/replay_ctrl_slow.lib", typical = "build/flow_b0/replay_ctrl/views/replay_ctrl_typical.lib", fast = "build/flow_b0/replay_ctrl/views/replay_ctrl_fast.lib" }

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
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
         "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
         "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every writable register field lies in bits 7 to 0, so write data bits 31 to 8 and the strobes of byte lanes 3 to 1 are never read"

# ECO changes: at most 3% of the 21,306 logic cells of the A0 database at netlist freeze. A cell
# that is both resized and moved counts twice here and once in eco/count_touched.py.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 639
