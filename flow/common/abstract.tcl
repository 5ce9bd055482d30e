# Abstract views of a partition, one corner

source $::env(FLOW_DIR)/common/setup.tcl
set corner $::env(CORNER)

# Take the views from the routed partition with its extracted parasitics, or from the placement
# with estimated wires for an early run of the top
set routed [expr {$::env(VIEW_SOURCE) eq "final"}]
set views $results/[expr {$routed ? "views" : "abstract"}]
file mkdir $views
read_libraries $corner
read_db $results/[expr {$routed ? "final" : "5_place"}].odb

# Read the constraints without driving cells, which a view would count into every arc
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built $routed
read_constraints

# Take the derates off, because the parent derates the view as one of its own cells
unset_timing_derate
if {$routed} {
  read_spef $results/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Timing view $views/${level}_$corner.lib"

# Write the outline, pins and blockages once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Outline $views/$level.lef"
}
