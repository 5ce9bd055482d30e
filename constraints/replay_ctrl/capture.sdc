# Replay controller, scan capture

set sdc_dir [file dirname [info script]]
set clk_period 5000
source $sdc_dir/clocks.sdc

# Select the functional inputs, so that the capture pulse loads the logic's next state
set_case_analysis 0 [get_ports scan_en]

# Hold the clock gates open, because capture must reach the flops behind every gate
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
