# Top pins

source $::env(FLOW_DIR)/common/partition_row.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set slices [macros_of bank_slice]
set slice_pins [master_pin_y [[lindex $slices 0] getMaster]]
set row_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set row_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]

# Place each bit of the cell data level with the slice pin that carries it: in_data with the first
# slice's write bus input, out_data with the last slice's read stream output
foreach bit [port_bits in_data] {
  regexp {\[(\d+)\]} $bit -> index
  set y [expr {$row_bottom + [dict get $slice_pins "wr_in_data\[$index\]"]}]
  place_pin -pin_name $bit -layer M4 -location [list 0 $y] -force_to_die_boundary
}
foreach bit [port_bits out_data] {
  regexp {\[(\d+)\]} $bit -> index
  set y [expr {$row_bottom + [dict get $slice_pins "rd_out_data\[$index\]"]}]
  place_pin -pin_name $bit -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# Place the other cell controls above the slice row, where ingress and egress meet the controller
set upper_tracks {}
foreach track [free_tracks M4] {
  if {[ord::dbu_to_microns $track] > $row_top} {
    lappend upper_tracks $track
  }
}
set west_controls {}
foreach name {in_valid in_ready in_sop in_eop in_bytes in_class} {
  lappend west_controls {*}[port_bits $name]
}
set east_controls {}
foreach name {out_valid out_credit out_sop out_eop out_bytes out_class out_seq out_replay out_preempt
              out_frag_start out_frag_end out_frag_count out_error out_reset} {
  lappend east_controls {*}[port_bits $name]
}
spread_ports $west_controls west M4 $upper_tracks
spread_ports $east_controls east M4 $upper_tracks

# Place the clock at the middle of the north edge, over the controller
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] [ord::dbu_to_microns [$die yMax]]] \
  -force_to_die_boundary

# Keep registers, ACK/NACK, resets and test on the north edge: registers and their reset over the west strip,
# ACK/NACK over the controller, the rest over the east strip
set controller_box [[lindex [macros_of replay_ctrl] 0] getBBox]
set controller_left [ord::dbu_to_microns [$controller_box xMin]]
set controller_right [ord::dbu_to_microns [$controller_box xMax]]
proc north_group {names from to} {
  set ports {}
  foreach name $names {
    foreach port [get_ports $name] {
      lappend ports [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $ports -region top:$from-$to
}
north_group {s_axi_*} 0 $controller_left
north_group {ack_*} $controller_left $controller_right
north_group {rst_n scan_en test_mode scan_in* scan_out* axi_phase} $controller_right $die_width
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
