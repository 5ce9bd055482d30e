# Supply grid of a partition

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Shift the M5 straps as far as they go from the SRAMs' pin columns, whose pins are reached from M5; a
# stripe's offset is that of its centre
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set pin_columns {}
foreach sram [macros_of $::env(SRAM_CELLS)] {
  set box [[$sram findITerm clk] getBBox]
  lappend pin_columns [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set strap_offset 0
set best_clearance -1
for {set offset 0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
  set clearance $strap_pitch
  foreach x $pin_columns {
    set phase [expr {fmod(fmod($x - $core_left - $offset + $strap_width / 2, $strap_pitch) + $strap_pitch, $strap_pitch)}]
    set gap [expr {$phase <= $strap_pair ? 0 : min($phase - $strap_pair, $strap_pitch - $phase)}]
    set clearance [expr {min($clearance, $gap)}]
  }
  if {$clearance > $best_clearance + 1e-6} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
puts [format "M5 straps from %.3f um, %.3f um clear of the SRAM pin columns" $strap_offset $best_clearance]

# Rails on M1 and M2, straps on M5 and M6; the M6 straps are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
