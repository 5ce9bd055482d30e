# Tridacna-RB, scan capture

set sdc_dir [file dirname [info script]]
set sdc_mode capture
set clk_period 5000
source $sdc_dir/clocks.sdc

# axi_clk: none, since test_mode holds the divider's gate open and its flops run on clk

# Select the functional inputs, so that the capture pulse loads the logic's next state
set_case_analysis 0 [get_ports scan_en]

# Hold the clock gates open, because capture must reach the flops behind every gate
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
