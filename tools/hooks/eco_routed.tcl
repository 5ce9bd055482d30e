# Routed-timing hook of the B0 ECO rounds

# Repair setup once more on the round's routed wires: laypnr extracts, repairs, routes and
# extracts again, and takes back any of its rounds that loses. Its repair keeps logic and pins as
# the round's own does, and the clock tree stays held. Hold is left to the round's own mends, which
# pad only the ends that fell below their A0 slack: laypnr's hold repair here would pad every SRAM
# input under the round's extra SRAM margin. The router's markers go to the round's report, which
# the round reads after this hook.
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
repair_routed_timing -rounds 3 -setup_margin $::env(ECO_AIM) -skip_hold \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -repair_args [concat [expr {$::env(ECO_LOGIC_MOVES) ? {} : {-skip_pin_swap -skip_gate_cloning}}] -skip_last_gasp -few_cells] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $::reports/${::stage}_drc.rpt]
