# Replay controller pins

source $::env(FLOW_DIR)/common/partition_row.tcl
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set slice [partition_master bank_slice]
set slice_pitch [expr {[ord::dbu_to_microns [$slice getWidth]] + $slice_channel}]
set slice_pins [master_pin_x $slice]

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

# Place the pins of slices 1 and 2 right above theirs
foreach slice_index {1 2} {
  foreach request $requests {
    lassign $request pin x
    set location [list [expr {($slice_index - 1) * $slice_pitch + $x}] 0]
    place_pin -pin_name [controller_bit $pin $slice_index] -layer M5 -location $location -force_to_die_boundary
  }
}

# Place the pins of the outer slices toward the ends, in the same order, beside those of the middle slices
set tracks [free_tracks M5]
set west_end [ord::microns_to_dbu [expr {$first_x - 1.0}]]
set east_start [ord::microns_to_dbu [expr {$slice_pitch + $last_x + 1.0}]]
set west_tracks {}
set east_tracks {}
foreach track $tracks {
  if {$track < $west_end} {
    lappend west_tracks $track
  } elseif {$track > $east_start} {
    lappend east_tracks $track
  }
}
spread_ports [lmap request $requests {controller_bit [lindex $request 0] 0}] south M5 $west_tracks
spread_ports [lmap request $requests {controller_bit [lindex $request 0] 3}] south M5 $east_tracks

# Place the clock at the middle of the south edge, over the channel between the middle slices
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# Keep ingress commands west, egress commands east and the rest north
set_io_pin_constraint -pin_names [lmap port [get_ports ing_*] {get_full_name $port}] -region left:*
set_io_pin_constraint -pin_names [lmap port [get_ports eg_*] {get_full_name $port}] -region right:*
set north_ports {}
foreach name {ack_* credit_return cfg_* chains_ready scan_* test_mode rst_n} {
  foreach port [get_ports $name] {
    lappend north_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
