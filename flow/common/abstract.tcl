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

# Free scan_en, so that the view has its checks at the scan-enable pins for the parent's capture mode
# Its path through the clock gates' test enable is timed here too, which makes the setup check
# longer than capture's, where test_mode blocks that path.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

# Take the derates off, because the parent derates the view as one of its own cells
unset_timing_derate
if {$routed} {
  read_spef $results/final_$corner.spef
} else {
  estimate_parasitics -placement
}

# Keep the SRAMs' own derate in the view
# The timing model leaves every derate out, and the parent's 5% alone would time the SRAMs, whose
# only view is typical, 5% faster than the level's 10%. Their read arcs get the delays that come
# out at 1.10 late and 0.90 early once the parent has applied its 1.05 and 0.95.
set sram_late [expr {1.10 / 1.05}]
set sram_early [expr {0.90 / 0.95}]

# Read every arc's delays before the first is assigned, since each assignment sends the next
# query through a full timing update
set sram_arcs {}
foreach sram [macros_of $::env(SRAM_CELLS)] {
  set clock_pin [get_pins [$sram getName]/clk]
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == output"] {
    foreach edge [get_timing_edges -from $clock_pin -to $pin] {
      foreach transition {rise fall} {
        lappend sram_arcs [list $clock_pin $pin $transition \
          [get_property $edge delay_max_$transition] [get_property $edge delay_min_$transition]]
      }
    }
  }
}
foreach arc $sram_arcs {
  lassign $arc clock_pin pin transition late early
  set_assigned_delay -cell -max -$transition -from $clock_pin -to $pin [expr {$late * $sram_late}]
  set_assigned_delay -cell -min -$transition -from $clock_pin -to $pin [expr {$early * $sram_early}]
}
puts "SRAM read arcs derated: [expr {[llength $sram_arcs] / 2}]"

# Write the timing view of this corner
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
puts "Timing view $views/${level}_$corner.lib"

# Write the outline, pins and blockages once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "Outline $views/$level.lef"
}
