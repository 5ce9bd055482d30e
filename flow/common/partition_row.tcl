# Row of bank slices under the controller at the top

# Leave at least this channel between neighbouring slices, within the specification's 12 um; the
# slices' facing bus pins share heights, so the channel carries straight joins and no bus along it
set slice_channel 5.4

# Place partitions on this grid, the pitch of the vertical M5 tracks and a multiple of the horizontal
# M4 and M6 pitches, so that their pins stay on the top's tracks and facing pins share a track
set partition_grid_x 0.048
set partition_grid_y 0.192

# Distance from one slice's west edge to the next one's
proc slice_pitch {slice_width} {
  expr {ceil(($slice_width + $::slice_channel) / $::partition_grid_x - 1e-6) * $::partition_grid_x}
}

# Width of the row of four slices
proc slice_row_width {slice_width} {
  expr {3 * [slice_pitch $slice_width] + $slice_width}
}

# Distance from the row's west edge to the controller's, which stands centred over the row
proc controller_indent {slice_width controller_width} {
  expr {floor(([slice_row_width $slice_width] - $controller_width) / 2 / $::partition_grid_x + 1e-6) * $::partition_grid_x}
}

# West edge of each slice, measured from the controller's west edge
proc slice_offsets {slice_width controller_width} {
  set indent [controller_indent $slice_width $controller_width]
  lmap index {0 1 2 3} {expr {$index * [slice_pitch $slice_width] - $indent}}
}

# Find a partition's master by name, reading its abstract if it is not loaded yet
proc partition_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    read_lef $::env(ABSTRACTS)/$name/abstract/$name.lef
    set master [[ord::get_db] findMaster $name]
  }
  return $master
}

# Centre x of each pin of a master, in microns from its left edge
proc master_pin_x {master} {
  set places {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set places [$mterm getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return $places
}

# Centre y of each pin of a master, in microns from its bottom edge
proc master_pin_y {master} {
  set places {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set places [$mterm getName] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $places
}
