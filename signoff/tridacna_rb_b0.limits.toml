# Tridacna-RB top level at B0: the specification's limits, with the 1.0625 GHz core clock
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own estimate of 13,000; a ceiling, not a target

[limits]
ir_drop_pct = 2.0                  # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: 1.0625 GHz core, core/2 register clock, 200 MHz scan shift and capture
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]
optional = true                    # the divider is transparent in test modes, so there may be no clock of this name

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# I/O delay as a share of the period, by interface
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# Throughput: one cell in and one cell out on every cycle, replays included
[[goal]]
figure = "bench_in_cells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_out_cells_per_kcycle"
min = 1000

# Outline at RTL freeze: die 516.2 x 234.6 um (121,125 um2, 2.20:1) from the partitions at their starting utilization, with 1% allowance
[[goal]]
figure = "die_area_um2"
max = 122400
