include = "signoff/bank_slice_b0.limits.toml"
design = "designs/bank_slice.json"

[files]
synth = "build/flow/bank_slice/synth/bank_slice.v"
def = "build/flow_b0/bank_slice/final.def"
gds = "build/flow_b0/bank_slice/final.gds"

# The A0 layout at netlist freeze, which the ECO rounds started from
[frozen]
start = "build/flow_b0/bank_slice/a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 is met by timing ECO rounds on the routed A0 database alone: sizes, threshold swaps, buffers and the moves that legalize them"

[[mode]]
name = "func"
sdc = ["constraints/bank_slice/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bank_slice/capture.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_256x32.v"]

# The controller's SRAM, for the top's testbench
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are joined after global placement"

# Power over the workload's measured window
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Port budgets, as derived in the constraints guide
[[timing.port]]
name = ["wr_in_valid"]
input_pct = [0, 60]

[[timing.port]]
name = ["wr_out_valid"]
output_pct = [0, 50]

[[timing.port]]
name = ["wr_in_*"]
input_pct = [0, 80]

[[timing.port]]
name = ["wr_out_*"]
output_pct = [0, 30]

[[timing.port]]
name = ["rd_in_*"]
input_pct = [0, 30]

[[timing.port]]
name = ["rd_out_*"]
output_pct = [0, 80]

[[timing.port]]
name = ["dw_*", "dr_*", "lk_en", "lk_we", "lk_addr", "lk_wdata"]
input_pct = [0, 45]

[[timing.port]]
name = ["lk_rdata"]
output_pct = [0, 60]

[[timing.port]]
name = ["rst_n"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "scan_out"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ECO changes: at most 3% of the 12,918 logic cells of the A0 database at netlist freeze. A cell
# that is both resized and moved counts twice here and once in eco/count_touched.py.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 387
