# Bank slice partition at B0: the specification's limits, with the 1.0625 GHz core clock
kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000; a ceiling, not a target

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]                   # SRAM power for the IR analysis
fakeram_256x128 = 1.6
fakeram_256x64 = 0.9
fakeram7_256x32 = 0.6

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: die 89.9 x 170.6 um (15,342 um2) at 52% starting utilization, with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 15500
