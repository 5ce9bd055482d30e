# Replay controller floorplan

source $::env(FLOW_DIR)/common/partition_row.tcl
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set utilization 0.50
set halo 2.0

# Keep the outline this tall while its width fits over the slice row
set planned_height 46.0

# Find the descriptor SRAMs by master and number them from their generate index
set srams [macros_of fakeram7_128x64]
if {[llength $srams] != 8} {
  error "the netlist has [llength $srams] descriptor SRAMs, not 8"
}
set sram_by_port {}
foreach sram $srams {
  if {![regexp {g_desc\\?\[(\d+)\\?\]} [$sram getName] -> port]} {
    error "descriptor SRAM [$sram getName] is in no g_desc\[k\]"
  }
  dict set sram_by_port $port $sram
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]

# Bound the width by the slice row below and by the middle slices, whose request pins lie right below
set slice_width [ord::dbu_to_microns [[partition_master bank_slice] getWidth]]
set width_most [expr {[slice_row_width $slice_width] - 2 * $core_margin}]
set width_least [expr {[slice_pitch $slice_width] + $slice_width - 2 * $core_margin}]

# Size the core for the starting utilization: the planned height and the width that follows, or the
# widest outline and the height that follows
set core_area [expr {($macro_area + [standard_cell_area]) / $utilization}]
set core_height [expr {floor(($planned_height - 2 * $core_margin) / $row_height + 1e-6) * $row_height}]
set width_filled [expr {$core_area / $core_height}]
if {$width_filled > $width_most} {
  set width_filled $width_most
  set core_height [expr {ceil($core_area / $width_filled / $row_height) * $row_height}]
}

# Grow no taller than the sign-off's area goal lets (51.3 um of die, against 50.8 um at RTL freeze);
# later logic raises the utilization instead. The core of the RTL freeze, 48.6 um, left the ACK
# paths 165 ps short at global routing with the logic of this netlist
set core_height [expr {min($core_height, 49.14)}]
set core_width [expr {min(ceil(max($width_filled, $width_least) / $site_width), floor($width_most / $site_width)) * $site_width}]
puts [format "Core %.3f x %.3f um (%.0f um2 for %.0f%% utilization, %.1f%% here, width %.3f to %.3f um)" \
  $core_width $core_height $core_area [expr {100 * $utilization}] \
  [expr {100 * ($macro_area + [standard_cell_area]) / ($core_width * $core_height)}] $width_least $width_most]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the SRAMs along the north edge in four pairs, back to back with their pins facing out; SRAM k
# holds descriptors of classes k and k xor 1, so each pair has those two classes' acknowledge logic on
# either side. Only M5 and M6 cross an SRAM, so the pairs keep out of the middle of the strip, through
# which the traffic between the class registers, the sequencer and the ACK engine runs: their centres
# stand at 8% and 24% of the core's width from either end
set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]
set pair_centres {0.08 0.24 0.76 0.92}
set y [expr {floor(($core_top - $sram_height) / $row_height + 1e-6) * $row_height}]
set centres {}
dict for {port sram} $sram_by_port {
  set centre [expr {$core_left + [lindex $pair_centres [expr {$port / 2}]] * $core_width}]
  if {$port % 2 == 0} {
    set x [expr {$centre - $halo - $sram_width}]
    set orientation R0
    lappend centres [format %.3f $centre]
  } else {
    set x [expr {$centre + $halo}]
    set orientation MY
  }
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
}
puts "Pairs of SRAMs centred at [join $centres {, }] um"
