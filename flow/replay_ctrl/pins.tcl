# Replay controller pins

source $::env(FLOW_DIR)/common/partition_row.tcl
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set slice [partition_master bank_slice]
set slice_pins [master_pin_x $slice]
set slice_lefts [slice_offsets [ord::dbu_to_microns [$slice getWidth]] $die_width]

# Count the bits of each slice port
set widths {}
foreach mterm [$slice getMTerms] {
  regsub {\[\d+\]$} [$mterm getName] "" name
  dict incr widths $name
}

# Controller port bit for a slice's request pin: bit w*k+i of sl_NAME is bit i of the slice's NAME[w-1:0]
proc controller_bit {slice_pin slice_index} {
  if {![regexp {^(\w+)\[(\d+)\]$} $slice_pin -> name bit]} {
    set name $slice_pin
    set bit 0
  }
  set width [dict get $::widths $name]
  return "sl_$name\[[expr {$width * $slice_index + $bit}]\]"
}

# Request pins of the slice in their order along its north edge
set requests {}
dict for {pin x} $slice_pins {
  if {[regexp {^(dw|dr|lk)_} $pin]} {
    lappend requests [list $pin $x]
  }
}
set requests [lsort -real -index 1 $requests]
set first_x [lindex $requests 0 1]
set last_x [lindex $requests end 1]

# Place each slice's request pins right above its own where the south edge reaches over them
set edge_margin 1.0
set placed {}
foreach slice_index {0 1 2 3} slice_left $slice_lefts {
  if {$slice_left + $first_x < $edge_margin || $slice_left + $last_x > $die_width - $edge_margin} {
    continue
  }
  foreach request $requests {
    lassign $request pin x
    place_pin -pin_name [controller_bit $pin $slice_index] -layer M5 -location [list [expr {$slice_left + $x}] 0] \
      -force_to_die_boundary
  }
  lappend placed $slice_index
}
puts "Request pins right above slices $placed"

# Gather the pins of an outer slice that the edge does not reach over at that end of the edge, in the
# same order: over the slice's own span where the edge covers part of it, else over the outermost
# tracks, two for each pin, and never past the next slice's pins
proc tracks_between {tracks low high} {
  set low [ord::microns_to_dbu $low]
  set high [ord::microns_to_dbu $high]
  set found {}
  foreach track $tracks {
    if {$track > $low && $track < $high} {
      lappend found $track
    }
  }
  return $found
}
set tracks [free_tracks M5]
set least [expr {2 * [llength $requests]}]
if {0 ni $placed} {
  set limit [expr {[lindex $slice_lefts 1] + $first_x - 1.0}]
  set candidates [tracks_between $tracks 0 $limit]
  set own [llength [tracks_between $tracks 0 [expr {[lindex $slice_lefts 0] + $last_x}]]]
  set end_tracks [lrange $candidates 0 [expr {max($own, $least) - 1}]]
  spread_ports [lmap request $requests {controller_bit [lindex $request 0] 0}] south M5 $end_tracks
  puts "Request pins of slice 0 gathered at the west end"
}
if {3 ni $placed} {
  set limit [expr {[lindex $slice_lefts 2] + $last_x + 1.0}]
  set candidates [tracks_between $tracks $limit $die_width]
  set own [llength [tracks_between $tracks [expr {[lindex $slice_lefts 3] + $first_x}] $die_width]]
  set end_tracks [lrange $candidates end-[expr {max($own, $least) - 1}] end]
  spread_ports [lmap request $requests {controller_bit [lindex $request 0] 3}] south M5 $end_tracks
  puts "Request pins of slice 3 gathered at the east end"
}

# Place the clock at the middle of the south edge, over the channel between the middle slices
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Names of the ports that match the patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Keep ACK/NACK and the core reset on the south edge between the middle slices' request pins, facing the
# top's ACK register and reset synchronizer in the clock channel below
set middle_from [expr {[lindex $slice_lefts 1] + $last_x + 2.0}]
set middle_to [expr {[lindex $slice_lefts 2] + $first_x - 2.0}]
set_io_pin_constraint -pin_names [port_names {ack_valid ack_data* rst_n}] -region bottom:$middle_from-$middle_to

# Keep ingress commands and the register file's ports west, toward the ingress register and the
# register file, and egress commands and credits east, toward the egress unit
set_io_pin_constraint -pin_names [port_names {ing_* cfg_* chains_ready ack_dropped free_cells* lk_parity_error*}] \
  -region left:*
set_io_pin_constraint -pin_names [port_names {eg_* credit_return}] -region right:*

# Spread the scan ports along the north edge in the order of their chains, which are cut from bands
# that run from west to east, so that each chain meets its ports above its own band
set scan_ports {}
foreach scan_in [port_bits scan_in] scan_out [port_bits scan_out] {
  lappend scan_ports $scan_in $scan_out
}
spread_ports $scan_ports north M5
set_io_pin_constraint -pin_names {scan_en test_mode} -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
