# Spread static drop of the top

set build $::env(IR_BUILD)
set volts $::env(IR_VOLTS)

# Read the layout
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_lef $build/taps.lef
read_def $::env(IR_LAYOUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the kit's resistances. A metal's sheet resistance is its resistance per micron at its minimum
# width, and M8, M9, Pad and V9, for which the kit gives none, take the values of M7 and V8.
set file [open $::env(IR_RESISTANCES)]
while {[gets $file line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
    set layer [$tech findLayer $name]
    set ohms($name) [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
    $layer setResistance $ohms($name)
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
    set ohms($name) [expr {$value * 1000.0}]
    [$tech findLayer $name] setResistance $ohms($name)
  }
}
close $file
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V8} {
  if {![info exists ohms($name)]} {
    error "no resistance of $name in $::env(IR_RESISTANCES)"
  }
}
foreach name {M8 M9 Pad} {
  [$tech findLayer $name] setResistance $ohms(M7)
}
[$tech findLayer V9] setResistance $ohms(V8)
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    puts [format "resistance %-4s %.4f ohm" [$layer getName] [$layer getResistance]]
  }
}

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Set the top's own cells to their sign-off power
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set file [open $build/cells.tsv]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] name watts
  if {![dict exists $names $name]} {
    error "cell $name of the power report is not in the layout"
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
  incr count
}
close $file
puts "power set on $count of the top's cells"

# Take the partitions' own power off their terminals
set file [open $build/partitions.txt]
foreach name [split [string trim [read $file]] "\n"] {
  set_pdnsim_inst_power -inst $name -power 0
}
close $file

# Turn the top's supply ports into plain wires, so that the feed points alone feed each net
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw the partitions' supply pins as wires of the top. The router's solver warns that a cell pin
# which touches only a block's pin hangs on the block, so the taps are put on these wires.
set file [open $build/straps.tsv]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] net layer x1 y1 x2 y2
  if {![info exists strap_wire($net)]} {
    set strap_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  odb::dbSBox_create $strap_wire($net) [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  incr count
}
close $file
puts "drew $count partition supply pins as wires"

# Place the taps, each with its share of its partition's power
set file [open $build/taps.tsv]
set count 0
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] net partition number x y watts
  set master [[ord::get_db] findMaster ir_tap_$net]
  set inst [odb::dbInst_create $block $master ir_tap_${net}_${partition}_$number]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $net] connect [$block findNet $net]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  incr count
}
close $file
puts "placed $count taps on the partitions' straps"

# Solve each net from the feed points
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build/$net.vsrc -voltage_file $build/$net.voltage.csv
}
puts "IR SOLVED"
