# Bank slice, functional mode at B0

set sdc_dir [file dirname [file dirname [file normalize [info script]]]]
set clk_period 941
source $sdc_dir/clocks.sdc

# Keep the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Let the clock gates follow their enables, as in operation
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
