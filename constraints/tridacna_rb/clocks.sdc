# Tridacna-RB clock

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs inside the partitions, whose only view is typical
# The partitions' timing views carry these derates in their SRAM read arcs, so only a session that
# reads the SRAMs' own Liberty, the whole design timed flat, finds the masters and sets them here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}
