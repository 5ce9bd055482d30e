# Tridacna-RB, functional mode at B0

set sdc_dir [file dirname [file dirname [file normalize [info script]]]]
set sdc_mode func
set clk_period 941
source $sdc_dir/clocks.sdc

# axi_clk
# The divider's clock gate passes every other pulse of clk, so axi_clk follows edges 1, 2 and 5 of clk.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
  [get_pins u_clock_divider.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Keep the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Let the clock gates follow their enables, so that the divider makes axi_clk
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
