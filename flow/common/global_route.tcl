# Global routing and timing repair

source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage 6_cts {slow fast}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route globally; a route that ends with overflow stops the stage
# M2 and M3 give up a share of their tracks to pin access and the cells' own shapes.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
set upper_adjustment [expr {[info exists ::env(ROUTING_LAYER_ADJUSTMENT)] && $::env(ROUTING_LAYER_ADJUSTMENT) ne "" ? $::env(ROUTING_LAYER_ADJUSTMENT) : 0.2}]
set_global_routing_layer_adjustment M4-$top_layer $upper_adjustment
global_route -congestion_report_file $reports/global_route_congestion.rpt
puts "Global route without overflow"

# Repair slew, load and setup on the routed wires
time_wires global_routing
global_route -start_incremental
repair_design
set hold_repair_options {}
run_hook repair
repair_timing -setup -setup_margin $setup_margin

# Repair hold with nothing in hand but at the SRAMs, since the ECO adds the margin on the extracted
# wires, and more here leaves the input buses short of setup once routed. The buffer limit is
# raised, because every input bus bit arrives at the registers' mean clock arrival and needs padding.
hold_margin_at_srams
repair_timing -hold -hold_margin 0 -max_buffer_percent 60 {*}$hold_repair_options

# Legalize the changed cells and update their routes
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose

# Check antennas, for which the kit has no rules
set antenna_violations [check_antennas -report_file $reports/global_route_antennas.txt]

time_wires global_routing
report_stage global_route [dict create overflow 0 antenna_violations $antenna_violations]
save_stage 7_global_route
