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
set row_width [slice_row_width $slice_width]
if {$controller_width > $row_width} {
  error [format "the controller is %.3f um wide, wider than the slice row of %.3f um" $controller_width $row_width]
}

# Stack the slice row, the clock channel and the controller on the partition grid
proc on_grid_y {y} {
  expr {ceil($y / $::partition_grid_y - 1e-6) * $::partition_grid_y}
}
set row_y [on_grid_y $core_margin]
set controller_y [on_grid_y [expr {$row_y + $slice_height + $clock_channel}]]
set die_height [expr {ceil(($controller_y + $controller_height + $core_margin) / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $core_margin}]

# Widen the die to the outline's aspect, and split what the row leaves into the west and east strips
set core_width [expr {ceil(($aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set row_x [expr {floor(($die_width - $row_width) / 2 / $partition_grid_x) * $partition_grid_x}]
set west_strip [expr {$row_x - $core_margin}]
set east_strip [expr {$core_width - $west_strip - $row_width}]
puts [format "Die %.3f x %.3f um, slice row %.3f um, west strip %.3f um, east strip %.3f um" \
  $die_width $die_height $row_width $west_strip $east_strip]
if {min($west_strip, $east_strip) < 2 * $halo} {
  error "no room for the west and east strips beside the slice row"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the slices in a row from west to east, in the order of their names
foreach slice $slices index {0 1 2 3} {
  set x [expr {$row_x + $index * [slice_pitch $slice_width]}]
  place_macro -macro_name [$slice getName] -location [list $x $row_y] -orientation R0 -exact
}

# Place the controller centred over the row, where its request pins stand above the slices' own
set controller_x [expr {$row_x + [controller_indent $slice_width $controller_width]}]
place_macro -macro_name [$controller getName] -location [list $controller_x $controller_y] -orientation R0 -exact
puts [format "Controller at %.3f um, %.3f um north of the slice row" $controller_x \
  [expr {$controller_y - $row_y - $slice_height}]]
