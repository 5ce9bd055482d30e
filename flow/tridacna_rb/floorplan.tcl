# Top floorplan

source $::env(FLOW_DIR)/common/partition_row.tcl
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set aspect 2.2

# Keep rows clear of the partitions, wide enough that none are left in the channels between slices
set halo [expr {$slice_channel / 2 + 0.3}]

# Leave a channel between the controller and the slice row for the clock trunk
set clock_channel 10.8

# Find the partitions by master
set slices [macros_of bank_slice]
set controller [macros_of replay_ctrl]
if {[llength $slices] != 4 || [llength $controller] != 1} {
  error "the netlist has [llength $slices] slices and [llength $controller] controllers, not 4 and 1"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set controller_width [ord::dbu_to_microns [[$controller getMaster] getWidth]]
set controller_height [ord::dbu_to_microns [[$controller getMaster] getHeight]]

# Stack the slice row, the clock channel and the controller, and widen the die to the outline's aspect
set core_height [expr {ceil(($slice_height + $clock_channel + $controller_height) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set row_width [expr {4 * $slice_width + 3 * $slice_channel}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set strip_width [expr {floor(($core_width - $row_width) / 2 / $site_width) * $site_width}]
puts [format "Core %.3f x %.3f um, slice row %.3f um, west and east strips %.3f um" \
  $core_width $core_height $row_width $strip_width]
if {$strip_width < 2 * $halo} {
  error "no room for the west and east strips beside the slice row"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices in a row from west to east, in the order of their names, on the core's south edge
set row_left [expr {$core_margin + $strip_width}]
foreach slice $slices index {0 1 2 3} {
  set x [expr {$row_left + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name [$slice getName] -location [list $x $core_margin] -orientation R0
}

# Place the controller on the north edge over the middle slices, so that their request pins face
set slice_one_x [expr {$row_left + $slice_width + $slice_channel}]
set controller_y [expr {floor(($core_margin + $core_height - $controller_height) / $row_height + 1e-6) * $row_height}]
place_macro -macro_name [$controller getName] -location [list $slice_one_x $controller_y] -orientation R0
