# Pin placement procedures

# Track positions of a layer across the die that keep one pitch clear of every supply shape on it
proc free_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set half_width [expr {[$layer getWidth] / 2}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [$box yMin] [$box yMax]]
        } else {
          lappend blocked [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set die [$block getDieArea]
  set low [expr {($horizontal ? [$die yMin] : [$die xMin]) + $pitch}]
  set high [expr {($horizontal ? [$die yMax] : [$die xMax]) - $pitch}]
  set free {}
  foreach track $tracks {
    if {$track - $half_width < $low || $track + $half_width > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track + $half_width + $pitch > [lindex $span 0] && $track - $half_width - $pitch < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}

# Spread ports evenly over the free tracks of a layer, on one edge, in the order given
proc spread_ports {ports edge layer_name {tracks {}}} {
  if {$tracks eq ""} {
    set tracks [free_tracks $layer_name]
  }
  set count [llength $ports]
  if {$count > [llength $tracks]} {
    error "[llength $tracks] free $layer_name tracks on the $edge edge for $count ports"
  }
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach port $ports {
    set track [ord::dbu_to_microns [lindex $tracks [expr {int(($index + 0.5) * $step)}]]]
    switch $edge {
      west  {set location [list 0 $track]}
      east  {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
      south {set location [list $track 0]}
      north {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Bits of a bus port, lowest first
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name] {
    lappend bits [get_full_name $port]
  }
  if {$bits eq ""} {
    foreach port [get_ports -quiet "$name\[*\]"] {
      lappend bits [get_full_name $port]
    }
  }
  lsort -dictionary $bits
}

# Place a port on the free track of an edge nearest to a position, two tracks clear of the ports placed
# this way before
set taken_tracks {}
set layer_tracks {}
proc place_near {port edge layer_name position} {
  global taken_tracks layer_tracks
  if {![dict exists $layer_tracks $layer_name]} {
    dict set layer_tracks $layer_name [free_tracks $layer_name]
    dict set taken_tracks $layer_name {}
  }
  set taken [dict get $taken_tracks $layer_name]
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  set wanted [ord::microns_to_dbu $position]
  set best ""
  foreach track [dict get $layer_tracks $layer_name] {
    set clear 1
    foreach used $taken {
      if {abs($track - $used) < 2 * $pitch} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($track - $wanted) < abs($best - $wanted))} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no free $layer_name track on the $edge edge for $port"
  }
  dict lappend taken_tracks $layer_name $best
  set die [[ord::get_db_block] getDieArea]
  set track [ord::dbu_to_microns $best]
  switch $edge {
    west  {set location [list 0 $track]}
    east  {set location [list [ord::dbu_to_microns [$die xMax]] $track]}
    south {set location [list $track 0]}
    north {set location [list $track [ord::dbu_to_microns [$die yMax]]]}
  }
  place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
}
