# Bank slice floorplan

set site_width 0.054
set row_height 0.27
set core_margin 1.08
set utilization 0.52

# Keep rows this far from every macro
set halo 2.0

# Find the SRAMs by master
set data_srams [macros_of fakeram_256x128]
set check_sram [macros_of fakeram_256x64]
set link_sram [macros_of fakeram7_256x32]
if {[llength $data_srams] != 4 || [llength $check_sram] != 1 || [llength $link_sram] != 1} {
  error "the netlist has [llength $data_srams] data, [llength $check_sram] check and [llength $link_sram] link SRAMs, not 4, 1 and 1"
}
set data_master [[lindex $data_srams 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set check_width [ord::dbu_to_microns [[$check_sram getMaster] getWidth]]
set link_width [ord::dbu_to_microns [[$link_sram getMaster] getWidth]]
set macro_area 0
foreach sram [concat $data_srams $check_sram $link_sram] {
  set master [$sram getMaster]
  set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Stack two data SRAMs in each outer column, one row apart
set core_height [expr {ceil((2 * $data_height + $row_height) / $row_height) * $row_height}]

# Keep the width of the outline at RTL freeze, which was sized for the starting utilization, since
# the outline is a goal of the sign-off; the centre column must still leave the check and link
# SRAMs three routing channels beside them, each at least this wide
set core_width 87.750
set least_channel 6.0
set width_least [expr {2 * $data_width + $check_width + $link_width + 3 * $least_channel}]
if {$core_width < $width_least} {
  error [format "the core is %.3f um wide, under the %.3f um that the SRAMs and channels need" $core_width $width_least]
}
set width_filled [expr {($macro_area + [standard_cell_area]) / ($utilization * $core_height)}]
puts [format "Core %.3f x %.3f um (%.3f um for %.0f%% utilization, %.1f%% here, %.3f um least)" \
  $core_width $core_height $width_filled [expr {100 * $utilization}] \
  [expr {100 * ($macro_area + [standard_cell_area]) / ($core_width * $core_height)}] $width_least]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place a macro on the site and row grid
proc place_on_grid {inst x y orientation} {
  set x [expr {floor($x / $::site_width + 1e-6) * $::site_width}]
  set y [expr {floor($y / $::row_height + 1e-6) * $::row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Place data SRAMs in two columns of two, pins towards the centre
# The lanes fill the south row first, so the bus bits that climb the west edge meet their SRAMs
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
foreach sram $data_srams lane {0 1 2 3} {
  set west [expr {$lane % 2 == 0}]
  set x [expr {$west ? $core_left : $core_right - $data_width}]
  set y [expr {$lane < 2 ? $core_bottom : $core_top - $data_height}]
  place_on_grid $sram $x $y [expr {$west ? "MY" : "R0"}]
}

# Place check and link SRAMs at the north end of the centre column, pins facing each other across
# the middle channel, which also brings the link SRAM its requests from the north pins
set channel [expr {($core_width - 2 * $data_width - $check_width - $link_width) / 3}]
set check_x [expr {$core_left + $data_width + $channel}]
set link_x [expr {$check_x + $check_width + $channel}]
set north_y [expr {$core_top - [ord::dbu_to_microns [[$check_sram getMaster] getHeight]]}]
place_on_grid $check_sram $check_x $north_y MY
place_on_grid $link_sram $link_x $north_y R0
