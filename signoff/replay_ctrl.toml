include = "signoff/replay_ctrl.limits.toml"
design = "designs/replay_ctrl.json"

[files]
synth = "build/flow/replay_ctrl/synth/replay_ctrl.v"
def = "build/flow/replay_ctrl/final.def"
gds = "build/flow/replay_ctrl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/replay_ctrl/func.sdc"]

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
