# Bank slice pins

# Interleave the write bus and the read stream bit by bit, controls in the middle
proc bus_order {write read controls} {
  set order {}
  foreach write_bit [port_bits $write] read_bit [port_bits $read] {
    lappend order $write_bit $read_bit
  }
  set middle [expr {[llength $order] / 2}]
  linsert $order $middle {*}$controls
}
set west_ports [bus_order wr_in_data rd_in_data {wr_in_valid rd_in_valid rd_in_error}]
set east_ports [bus_order wr_out_data rd_out_data {wr_out_valid rd_out_valid rd_out_error}]

# Place inputs west and outputs east on the same M6 tracks, so that slices abut across a channel
set bus_tracks [free_tracks M6]
spread_ports $west_ports west M6 $bus_tracks
spread_ports $east_ports east M6 $bus_tracks

# Place the clock at the middle of the north edge
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name clk -layer M5 -location [list $middle [ord::dbu_to_microns [$die yMax]]] -force_to_die_boundary

# Keep requests, configuration, scan and reset on the north edge over the centre column
set centre_left [ord::dbu_to_microns [[[lindex [macros_of fakeram_256x128] 0] getBBox] xMax]]
set centre_right [expr {[ord::dbu_to_microns [$die xMax]] - $centre_left}]
set north_ports {}
foreach name {dw_* dr_* lk_* ecc_* cfg_* scan_* test_mode rst_n} {
  foreach port [get_ports $name] {
    lappend north_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:$centre_left-$centre_right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
