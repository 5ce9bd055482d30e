# Replay controller floorplan

source $::env(FLOW_DIR)/common/partition_row.tcl
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set utilization 0.50
set halo 2.0

# Span the two middle slices and the channel between them, so that their request pins lie right below
set slice [partition_master bank_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set die_width [expr {2 * $slice_width + $slice_channel}]
set core_width [expr {$die_width - 2 * $core_margin}]

# Find the descriptor SRAMs by master
set srams [macros_of fakeram7_128x64]
if {[llength $srams] != 8} {
  error "the netlist has [llength $srams] descriptor SRAMs, not 8"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Size the height for the starting utilization, with rows under the SRAMs for the request logic
set least_logic 10.0
set height_least [expr {$sram_height + $halo + $least_logic}]
set height_filled [expr {($macro_area + [standard_cell_area]) / ($utilization * $core_width)}]
set core_height [expr {ceil(max($height_least, $height_filled) / $row_height) * $row_height}]
puts [format "Core %.3f x %.3f um (%.3f um for %.0f%% utilization, %.3f um least)" \
  $core_width $core_height $height_filled [expr {100 * $utilization}] $height_least]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs along the north edge in four pairs, one pair for each two classes, since SRAM k holds
# the descriptors of classes k and k xor 1; each pair faces a channel for those classes' acknowledge logic
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set group_width [expr {$core_width / 4}]
set group_channel [expr {$group_width - 2 * $sram_width - 2 * $halo}]
set y [expr {floor(($core_top - $sram_height) / $row_height + 1e-6) * $row_height}]
foreach sram $srams index {0 1 2 3 4 5 6 7} {
  set group [expr {$index / 2}]
  set group_left [expr {$core_left + $group * $group_width + $halo}]
  if {$index % 2 == 0} {
    set x $group_left
    set orientation MY
  } else {
    set x [expr {$group_left + $sram_width + $group_channel}]
    set orientation R0
  }
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
}
