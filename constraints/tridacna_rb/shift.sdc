# Tridacna-RB, scan shift

set sdc_dir [file dirname [info script]]
set sdc_mode shift
set clk_period 5000
source $sdc_dir/clocks.sdc

# axi_clk: none, since test_mode holds the divider's gate open and its flops run on clk

# Select the scan inputs of every scan flop, so that only the chains are timed
set_case_analysis 1 [get_ports scan_en]

# Hold the clock gates open, because the tester clocks every scan flop on each pulse of clk
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/interfaces.sdc
