# Replay controller, scan shift

set sdc_dir [file dirname [info script]]
set clk_period 5000
source $sdc_dir/clocks.sdc

# Select the scan inputs of every scan flop, so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# Hold the clock gates open, because the tester clocks every scan flop on each pulse of clk
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
