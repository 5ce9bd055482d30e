include = "signoff/replay_ctrl_b0.limits.toml"
design = "designs/replay_ctrl.json"

[files]
synth = "build/flow/replay_ctrl/synth/replay_ctrl.v"
def = "build/flow_b0/replay_ctrl/final.def"
gds = "build/flow_b0/replay_ctrl/final.gds"

# The A0 layout at netlist freeze, which the ECO rounds started from
[frozen]
start = "build/flow_b0/replay_ctrl/a0/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "B0 is met by timing ECO rounds on the routed A0 database alone: sizes, threshold swaps, buffers and the moves that legalize them"

[[mode]]
name = "func"
sdc = ["constraints/replay_ctrl/b0/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/replay_ctrl/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/replay_ctrl/capture.sdc"]

# Descriptor SRAMs
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_128x64.v"]

# The slices' SRAMs, for the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/sram_array.v", "rtl/macros/fakeram7_256x32.v"]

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
name = ["ing_valid", "ing_sop", "ing_eop", "ing_bytes", "ing_class", "ack_valid", "ack_data"]
input_pct = [0, 30]

[[timing.port]]
name = ["credit_return", "rst_n"]
input_pct = [0, 40]

[[timing.port]]
name = ["sl_dw_*", "sl_dr_*", "sl_lk_en", "sl_lk_we", "sl_lk_addr", "sl_lk_wdata"]
output_pct = [0, 70]

[[timing.port]]
name = ["sl_lk_rdata"]
input_pct = [0, 55]

[[timing.port]]
name = ["eg_*"]
output_pct = [0, 60]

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

# Inputs that the controller does not read
[[allow]]
what = "unread_input"
names = ["ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]",
         "ack_data[24]", "ack_data[25]", "ack_data[26]", "ack_data[27]", "ack_data[28]",
         "ack_data[29]"]
reason = "bits 29 to 19 of an ACK/NACK word are reserved, and the controller reads only its kind, class and sequence number"

[[allow]]
what = "unread_input"
names = ["sl_lk_rdata[20]", "sl_lk_rdata[21]", "sl_lk_rdata[22]", "sl_lk_rdata[23]",
         "sl_lk_rdata[24]", "sl_lk_rdata[25]", "sl_lk_rdata[26]", "sl_lk_rdata[27]",
         "sl_lk_rdata[28]", "sl_lk_rdata[29]", "sl_lk_rdata[30]", "sl_lk_rdata[31]",
         "sl_lk_rdata[52]", "sl_lk_rdata[53]", "sl_lk_rdata[54]", "sl_lk_rdata[55]",
         "sl_lk_rdata[56]", "sl_lk_rdata[57]", "sl_lk_rdata[58]", "sl_lk_rdata[59]",
         "sl_lk_rdata[60]", "sl_lk_rdata[61]", "sl_lk_rdata[62]", "sl_lk_rdata[63]",
         "sl_lk_rdata[84]", "sl_lk_rdata[85]", "sl_lk_rdata[86]", "sl_lk_rdata[87]",
         "sl_lk_rdata[88]", "sl_lk_rdata[89]", "sl_lk_rdata[90]", "sl_lk_rdata[91]",
         "sl_lk_rdata[92]", "sl_lk_rdata[93]", "sl_lk_rdata[94]", "sl_lk_rdata[95]",
         "sl_lk_rdata[116]", "sl_lk_rdata[117]", "sl_lk_rdata[118]", "sl_lk_rdata[119]",
         "sl_lk_rdata[120]", "sl_lk_rdata[121]", "sl_lk_rdata[122]", "sl_lk_rdata[123]",
         "sl_lk_rdata[124]", "sl_lk_rdata[125]", "sl_lk_rdata[126]", "sl_lk_rdata[127]"]
reason = "a link word holds two 10-bit cell pointers in bits 19 to 0; bit 20, its parity, is read only by a simulation assertion, and bits 31 to 21 are written as zero"

# ECO changes: at most 3% of the 58,424 logic cells of the A0 database at netlist freeze. A cell
# that is both resized and moved counts twice here and once in eco/count_touched.py.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1752
