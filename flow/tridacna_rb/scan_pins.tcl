# Top scan ports

# Keep clear of the other north pins
set chain_ports {}
foreach chain_end $chain_ends {
  lappend chain_ports [lindex $chain_end 0] [lindex $chain_end 2]
}
set die_top [[$block getDieArea] yMax]
set other_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $chain_ports || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == $die_top} {
    lappend other_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
dict set layer_tracks M5 [free_tracks M5]
dict set taken_tracks M5 $other_pins

# Move each of the top's own chain ports on the north edge above the chain's first or last flop, so
# that no chain runs across the die to reach its ports
proc centre_x {inst} {
  set box [$inst getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach chain_end $chain_ends {
  lassign $chain_end input_port first_flop output_port last_flop
  place_near $input_port north M5 [centre_x $first_flop]
  place_near $output_port north M5 [centre_x $last_flop]
}
puts "Scan ports of [llength $chain_ends] chains moved above their chains"
