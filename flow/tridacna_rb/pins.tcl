# Top pins

source $::env(FLOW_DIR)/common/partition_row.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set slices [macros_of bank_slice]
set slice_pins [master_pin_y [[lindex $slices 0] getMaster]]
set row_bottom [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]]
set row_top [ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMax]]

# Place each bit of the cell data on the M6 track of the slice pin that carries it: in_data with the
# first slice's write bus input, out_data with the last slice's read stream output, so that the wires
# through the west and east strips run straight
foreach bit [port_bits in_data] {
  regexp {\[(\d+)\]} $bit -> index
  set y [expr {$row_bottom + [dict get $slice_pins "wr_in_data\[$index\]"]}]
  place_pin -pin_name $bit -layer M6 -location [list 0 $y] -force_to_die_boundary
}
foreach bit [port_bits out_data] {
  regexp {\[(\d+)\]} $bit -> index
  set y [expr {$row_bottom + [dict get $slice_pins "rd_out_data\[$index\]"]}]
  place_pin -pin_name $bit -layer M6 -location [list $die_width $y] -force_to_die_boundary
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
place_near clk north M5 [expr {$die_width / 2}]

# Place each partition's scan ports right above the partition's own scan pins, so that their wires
# only cross the controller
foreach partition [concat [macros_of bank_slice] [macros_of replay_ctrl]] {
  set partition_x [ord::dbu_to_microns [[$partition getBBox] xMin]]
  set pin_x [master_pin_x [$partition getMaster]]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      place_near [$bterm getName] north M5 [expr {$partition_x + [dict get $pin_x $pin]}]
    }
  }
}

# Keep ACK/NACK over the controller's ACK pins, registers and their reset over the west strip, and the
# other resets and test controls near the clock; the top's own scan ports go above their chains once
# these are joined
set controller [lindex [macros_of replay_ctrl] 0]
set controller_x [ord::dbu_to_microns [[$controller getBBox] xMin]]
set ack_places {}
dict for {pin x} [master_pin_x [$controller getMaster]] {
  if {[string match ack_* $pin]} {
    lappend ack_places [expr {$controller_x + $x}]
  }
}
set ack_from [expr {min([tcl::mathfunc::min {*}$ack_places], $die_width / 2 - 20.0)}]
set ack_to [expr {max([tcl::mathfunc::max {*}$ack_places], $die_width / 2 + 20.0)}]
set west_strip_end [ord::dbu_to_microns [[[lindex [macros_of bank_slice] 0] getBBox] xMin]]
proc north_group {names from to} {
  set ports {}
  foreach name $names {
    foreach port [get_ports $name] {
      if {[[[ord::get_db_block] findBTerm [get_full_name $port]] getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        lappend ports [get_full_name $port]
      }
    }
  }
  set_io_pin_constraint -pin_names $ports -region top:$from-$to
}
north_group {s_axi_*} 0 $west_strip_end
north_group {ack_*} $ack_from $ack_to
north_group {rst_n scan_en test_mode axi_phase} [expr {$die_width / 2 - 20.0}] [expr {$die_width / 2 + 20.0}]
north_group {scan_in* scan_out*} 0 $die_width
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
