# Replay controller, scan capture

set sdc_dir [file dirname [info script]]
set clk_period 5000
source $sdc_dir/clocks.sdc

# Hold the clock gates open, because capture must reach the flops behind every gate
# scan_en stays free, so that its fall to the scan flops is timed along with the logic and the chains.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
