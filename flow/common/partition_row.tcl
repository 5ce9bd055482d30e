# Row of bank slices under the controller at the top

# Leave this channel between neighbouring slices, within the specification's 12 um; the slices'
# facing bus pins share heights, so the channel carries straight joins and no bus along it
set slice_channel 5.4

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
