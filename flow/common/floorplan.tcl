# Floorplan, taps, supply grid and pins

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl

# Read the netlist
read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# Size the outline and place the macros
source $::env(FLOW_DIR)/$level/floorplan.tcl

# Cut rows around the macros and place taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Build the supply grid
if {[file exists $::env(FLOW_DIR)/$level/grid.tcl]} {
  source $::env(FLOW_DIR)/$level/grid.tcl
} else {
  source $::env(FLOW_DIR)/common/partition_grid.tcl
}

# Place the pins clear of the grid
source $::env(FLOW_DIR)/$level/pins.tcl

# Check the grid before any cell is placed
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
report_design_area
save_stage 1_floorplan
