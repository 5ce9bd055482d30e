# Scan chains by location

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/pins.tcl
load_stage 3_global_place
set block [ord::get_db_block]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Take the level's own chain ports: scan inputs that drive nothing yet, and scan outputs that a tie
# cell holds low; at the top the other bits belong to the partitions
proc drives_nothing {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc tied_off {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[[$driver getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      return 1
    }

    # Follow buffers and inverters back towards the tie cell
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set scan_inputs {}
foreach port [port_bits scan_in] {
  if {[drives_nothing $port]} {
    lappend scan_inputs $port
  }
}
set scan_outputs {}
foreach port [port_bits scan_out] {
  if {[tied_off $port]} {
    lappend scan_outputs $port
  }
}
if {[llength $scan_inputs] != [llength $scan_outputs] || [llength $scan_inputs] == 0} {
  error "[llength $scan_inputs] free scan inputs against [llength $scan_outputs] tied scan outputs"
}
set chains [llength $scan_inputs]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
puts "Scan flops [llength $flops] in $chains chains of at most $length"
if {$length > 300} {
  error "chains of $length flops are over the limit of 300; the level needs more scan ports"
}

# Order the flops along upright bands, up one band and down the next, so that neighbours in a chain lie close
set die [$block getDieArea]
set bands [expr {4 * $chains}]
set band_width [expr {double([$die dx]) / $bands}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set band [expr {min($bands - 1, int(($x - [$die xMin]) / $band_width))}]
  set along [expr {$band % 2 ? -$y : $y}]
  lappend keyed [list $band $along $inst]
}
set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

# Net of an output pin, made if the pin drives nothing
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Join each chain from its scan input to its scan output
# Falling-edge flops go first in a chain, since a rising-edge flop ahead of one would overrun it
set stale {}
set chain_ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set falling {}
  set rising {}
  foreach inst $members {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set members [concat $falling $rising]

  set input_port [$block findBTerm [lindex $scan_inputs $chain]]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [lindex $scan_inputs $chain]]
    $input_port connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
  }

  # Drive the scan output from the chain's last flop in place of its tie
  set output_port [$block findBTerm [lindex $scan_outputs $chain]]
  if {[$output_port getNet] ne "NULL"} {
    lappend stale [[$output_port getNet] getName]
    $output_port disconnect
  }
  $output_port connect $previous
  lappend chain_ends [list [$input_port getName] [lindex $members 0] [$output_port getName] [lindex $members end]]
  puts "Chain $chain: [llength $members] flops, [llength $falling] on the falling edge"
}

# Move the chain ports where the level's own script puts them, now that their flops are known
if {[file exists $::env(FLOW_DIR)/$level/scan_pins.tcl]} {
  source $::env(FLOW_DIR)/$level/scan_pins.tcl
}

# Remove the tie cells and buffers that drove the scan outputs and now drive nothing
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
while {[llength $stale]} {
  set net [$block findNet [lindex $stale 0]]
  set stale [lrange $stale 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stale [[$input getNet] getName]
      }
    }
    puts "Removing [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

save_stage 4_scan_stitch
