# Detailed routing

source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage 7_global_route {slow fast}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route on the signal layers
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/detail_route_drc.rpt -verbose 1

# Save before extraction, which drops the router's patches
save_stage 8_detail_route

# Count the router's violations, and stop on any
set violations [router_violations $reports/detail_route_drc.rpt]

# Time the extracted wires
time_wires extracted
report_stage detail_route [dict create router_violations $violations]
if {$violations} {
  error "$violations router violations are left, listed in $reports/detail_route_drc.rpt"
}
