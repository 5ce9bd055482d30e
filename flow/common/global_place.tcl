# Global placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 2_scan_swap
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Spread cells for timing; the flops are swapped but not yet chained
run_hook global_place
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_global_place
