# Supply grid of the top

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the M6 straps up with the slices' M6 supply pins, so that the tracks that the slices keep free for
# their bus pins stay free across the channels and strips
set slice [lindex [macros_of bank_slice] 0]
set slice_bottom [ord::dbu_to_microns [[$slice getBBox] yMin]]
set lowest {}
foreach mterm [[$slice getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$lowest eq "" || $centre < [lindex $lowest 0]} {
          set lowest [list $centre [$mterm getName]]
        }
      }
    }
  }
}
lassign $lowest slice_strap slice_strap_net
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set m6_offset [expr {fmod($slice_bottom + $slice_strap - $core_bottom, 5.4)}]
puts [format "M6 straps from %.3f um, in line with the slices' %s pins" $m6_offset $slice_strap_net]

# Rails and M5 and M6 straps for the top's own cells, as in the partitions
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset

# Shift the M7 straps clear of the ends of the partitions' M6 supply pins, where a strap that reaches
# only part way over a pin gets no via; a stripe's offset is that of its centre
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.8
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set pin_ends {}
foreach partition [macros_of $::env(BLOCKS)] {
  set partition_x [ord::dbu_to_microns [[$partition getBBox] xMin]]
  foreach mterm [[$partition getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend pin_ends [expr {$partition_x + [ord::dbu_to_microns [$box xMin]]}] \
            [expr {$partition_x + [ord::dbu_to_microns [$box xMax]]}]
        }
      }
    }
  }
}
set pin_ends [lsort -unique -real $pin_ends]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset 0
set best_clearance -1
for {set offset 0} {$offset < $m7_pitch} {set offset [expr {$offset + 0.064}]} {
  set clearance $m7_pitch
  foreach x $pin_ends {
    set phase [expr {fmod(fmod($x - $core_left - $offset + $m7_width / 2, $m7_pitch) + $m7_pitch, $m7_pitch)}]
    set gap [expr {$phase <= $m7_pair ? 0 : min($phase - $m7_pair, $m7_pitch - $phase)}]
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set m7_offset $offset
  }
}
puts [format "M7 straps from %.3f um, %.3f um clear of the partitions' supply pin ends" $m7_offset $best_clearance]

# M7 straps cross the partitions' M6 supply pins and carry them up to the M8 and M9 mesh
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# Lay the M8 pairs 6 um apart at the widest strap the rules allow, since M8 carries no signal and
# a pitch of 25 um left the controller's top edge on its M7 straps alone (7% static drop)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Centre each VDD and VSS pair of M9 straps on a column of the chip's bumps, which stand on a 50 um
# grid from 25 um, so that both straps of a pair lie under every 16 um bump of the column; a stripe's
# offset is that of its centre
set bump_column 25.0
set m9_width 1.6
set m9_offset [expr {fmod($bump_column - $m9_width - $core_left, 25.0)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_width -pitch 25.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts as the rule deck needs on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto each partition's M6 supply pins
define_pdn_grid -name partitions -macro -cells $::env(BLOCKS) -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
