# Replay controller, functional mode at B0

set sdc_dir [file dirname [file dirname [file normalize [info script]]]]
set clk_period 941
source $sdc_dir/clocks.sdc

# Keep the scan muxes on their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Let the clock gates follow their enables, as in operation
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/interfaces.sdc

# The ACK word reaches the controller's pins 197 ps after its registers' mean clock arrival in flat
# timing of the B0 layouts, which is 21.0% of 0.941 ns; a share of 23% leaves the top 19 ps over
# that pin and gives the controller 19 ps more (constraints guide, Partition budgets)
outside_share input 0.23 [get_ports {ack_data[*]}]
