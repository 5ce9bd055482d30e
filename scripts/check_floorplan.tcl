# Floorplan and scan check

set level $::env(LEVEL)
set stage $::env(STAGE)
set def_file $::env(DEF)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "Checking $level at the $stage stage: $def_file"

# Targets of each level
set targets {
  bank_slice {
    utilization 0.52 top_layer M6 top_supply_layer M6 macros_face_centre 1 clock_middle {north}
    sides {west {wr_in_* rd_in_*} east {wr_out_* rd_out_*} north {dw_* dr_* lk_* ecc_* cfg_* clk}}
  }
  replay_ctrl {
    utilization 0.50 top_layer M6 top_supply_layer M6 macros_face_centre 0 clock_middle {north south}
    sides {
      south {sl_*} west {ing_* cfg_* chains_ready ack_dropped free_cells* lk_parity_error*}
      east {eg_* credit_return}
    }
  }
  tridacna_rb {
    utilization {} top_layer M7 top_supply_layer M9 macros_face_centre 0 clock_middle {}
    sides {west {in_*} east {out_*} north {ack_* s_axi_* clk rst_n scan_* test_mode axi_phase}}
  }
}
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
if {$stage ni {floorplan placed}} {
  error "STAGE is floorplan or placed, not $stage"
}
set target [dict get $targets $level]
set utilization_tolerance 0.01
set chain_limit 300
set channel_limit 12.0

set passed 0
set failed 0
proc report {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

# Read the flow's settings
proc flow_setting {file pattern} {
  if {![file readable $file]} {
    error "cannot read the flow's settings in $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "no line of $file matches {$pattern}"
  }
  return [string trim $value]
}
set config $flow_dir/$level/config.mk
set signal_layers [flow_setting $config {^\s*SIGNAL_LAYERS\s*\??=\s*(\S+)}]
set clock_layers [flow_setting $config {^\s*CLOCK_LAYERS\s*\??=\s*(\S+)}]
set halo {}
if {[dict get $target utilization] ne ""} {
  set halo [flow_setting $flow_dir/$level/floorplan.tcl {^\s*set halo\s+([0-9.]+)}]
  set planned_utilization [flow_setting $flow_dir/$level/floorplan.tcl {^\s*set utilization\s+([0-9.]+)}]
}

# Read the kit, the partitions' outlines and the design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
if {$level eq "tridacna_rb"} {
  foreach block {bank_slice replay_ctrl} {
    set lef $::env(ABSTRACTS)/$block/abstract/$block.lef
    if {![file readable $lef]} {
      error "cannot read the outline of $block in $lef"
    }
    read_lef $lef
  }
}
if {![file readable $def_file]} {
  error "cannot read $def_file"
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getName] ne $level} {
  error "$def_file holds [$block getName], not $level"
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Sort the instances into macros, physical cells and logic cells
set macros {}
set logic_area 0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } else {
    lappend logic_cells $inst
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Take the core as the rows and macros together, since the rows are cut around the macros
set rows [$block getRows]
if {![llength $rows]} {
  error "$def_file has no rows"
}
set core_box [[lindex $rows 0] getBBox]
set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
proc widen {box1 box2} {
  lassign $box1 x1 y1 x2 y2
  list [expr {min($x1, [$box2 xMin])}] [expr {min($y1, [$box2 yMin])}] \
    [expr {max($x2, [$box2 xMax])}] [expr {max($y2, [$box2 yMax])}]
}
foreach row $rows {
  set core [widen $core [$row getBBox]]
}
foreach inst $macros {
  set core [widen $core [$inst getBBox]]
}
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {[um [expr {$core_x2 - $core_x1}]] * [um [expr {$core_y2 - $core_y1}]]}]
set core_middle [expr {($core_x1 + $core_x2) / 2.0}]
puts [format "Core %.3f x %.3f um, %d logic cells of %.1f um2, %d macros of %.1f um2" \
  [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]] [llength $logic_cells] $logic_area \
  [llength $macros] $macro_area]

# Check the flow's settings against the targets
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set bad {}
foreach {name value} [list SIGNAL_LAYERS $signal_layers CLOCK_LAYERS $clock_layers] {
  set highest [lindex [split $value -] end]
  set layer [$tech findLayer $highest]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend bad "$name = $value"
  }
}
if {[dict get $target utilization] ne "" && abs($planned_utilization - [dict get $target utilization]) > 1e-6} {
  lappend bad "utilization $planned_utilization in place of [dict get $target utilization]"
}
if {$halo ne "" && $halo <= 0} {
  lappend bad "halo $halo"
}
report settings [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join $bad {, }] : "layers $signal_layers, clock $clock_layers, within [dict get $target top_layer]"}]

# Check cells and macros over the core at the floorplan
if {$stage eq "floorplan" && [dict get $target utilization] ne ""} {
  set utilization [expr {($logic_area + $macro_area) / $core_area}]
  set goal [dict get $target utilization]
  report utilization [expr {abs($utilization - $goal) <= $utilization_tolerance}] \
    [format "%.1f%% of the core, target %.0f%% within a point" [expr {100 * $utilization}] [expr {100 * $goal}]]
}

# Check that the macros' pins face the core's middle, so that the west column is mirrored
if {[dict get $target macros_face_centre]} {
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin_box [$iterm getBBox]
        set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr count
      }
    }
    set pins_east [expr {$sum / $count > $middle}]
    set west_half [expr {$middle < $core_middle}]
    if {$pins_east != $west_half} {
      lappend bad "[$inst getName] ([$inst getOrient]) faces [expr {$pins_east ? "east" : "west"}]"
    }
  }
  report orientation [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {, }] : "the pins of [llength $macros] macros face the middle"}]
}

# Check the keep-out around each macro: rows at the floorplan, cells once placed
if {$halo ne ""} {
  set margin [ord::microns_to_dbu $halo]
  set bad {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    set intruders {}
    if {$stage eq "floorplan"} {
      foreach row $rows {
        set other [$row getBBox]
        if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
          lappend intruders [$row getName]
        }
      }
    } else {
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
          continue
        }
        set other [$cell getBBox]
        if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
          lappend intruders [$cell getName]
        }
      }
    }
    if {[llength $intruders]} {
      lappend bad "[$inst getName]: [llength $intruders] within ${halo} um, such as [lindex $intruders 0]"
    }
  }
  set what [expr {$stage eq "floorplan" ? "rows" : "cells"}]
  report keep-outs [expr {![llength $bad]}] \
    [expr {[llength $bad] ? [join $bad {; }] : "no $what within $halo um of [llength $macros] macros"}]
}

# Check the channels between partitions at the top
if {$level eq "tridacna_rb"} {
  set bad {}
  set gaps 0
  foreach inst $macros {
    set box [$inst getBBox]
    set east {}
    set north {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        lappend east [um [expr {[$other_box xMin] - [$box xMax]}]]
      }
      if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
        lappend north [um [expr {[$other_box yMin] - [$box yMax]}]]
      }
    }
    foreach side {east north} {
      set found [set $side]
      if {[llength $found]} {
        incr gaps
        set gap [tcl::mathfunc::min {*}$found]
        if {$gap > $channel_limit} {
          lappend bad "[$inst getName] $side [format %.2f $gap] um"
        }
      }
    }
  }
  report channels [expr {![llength $bad] && $gaps}] \
    [expr {[llength $bad] ? [join $bad {, }] : "$gaps channels, each at most $channel_limit um"}]
}

# Check the side of every pin that a rule names
set die [$block getDieArea]
proc pin_side {bterm} {
  set die $::die
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
      set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0 0]
      if {[dict get $distances $nearest] <= [ord::microns_to_dbu 1.0]} {
        lappend sides $nearest
      } else {
        lappend sides inside
      }
    }
  }
  if {![llength $sides]} {
    return unplaced
  }
  lsort -unique $sides
}
set bad {}
set judged 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side [pin_side $bterm]
  dict for {wanted patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr judged
        if {$side ne $wanted} {
          lappend bad "$name $side"
        }
      }
    }
  }
}
report pins [expr {![llength $bad] && $judged}] \
  [expr {[llength $bad] ? "off their side: [join [lrange $bad 0 9] {, }]" : "$judged pins on their sides"}]

# Check that the clock pin stands at the middle of its edge
if {[llength [dict get $target clock_middle]]} {
  set clock [$block findBTerm clk]
  set side [pin_side $clock]
  set box [[lindex [$clock getBPins] 0] getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  report clock_pin [expr {$side in [dict get $target clock_middle] && $offset <= 0.05}] \
    [format "clk on the %s edge, %.1f%% of the width from its middle" $side [expr {100 * $offset}]]
}

# Check scan chains on the placed design
proc scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}
}
proc pass_through {inst} {
  regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a chain from a net to the next scan input or scan output, through buffers and lockup latches
# A flop's output also feeds its logic, so every buffered branch is searched and a scan input wins.
proc next_link {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
          lappend flops [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend flops [list partition $iterm]
        } elseif {[$iterm isInputSignal] && [pass_through $inst]} {
          lappend further [output_of $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports $bterm
        }
      }
    }
    set nets $further
  }
  if {[llength $flops] > 1} {
    return [list branch [lindex $flops 0 1]]
  }
  if {[llength $flops]} {
    return [lindex $flops 0]
  }
  if {[llength $ports]} {
    return [list port [lindex $ports 0]]
  }
  return {}
}
if {$stage eq "floorplan"} {
  puts "Scan chains are judged at the placed stage"
} else {
  set flops {}
  foreach inst $logic_cells {
    if {[scan_flop $inst]} {
      dict set flops [$inst getName] 0
    }
  }
  set lengths {}
  set bad {}
  set crossings {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set count 0
    set link [next_link [$bterm getNet]]
    while {[lindex $link 0] in {flop partition}} {
      # Leave a partition on the scan output of the same number, since its own level checks its chains
      if {[lindex $link 0] eq "partition"} {
        set iterm [lindex $link 1]
        set partition [$iterm getInst]
        set exit_name [regsub {^scan_in} [[$iterm getMTerm] getName] scan_out]
        set exit [$partition findITerm $exit_name]
        if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
          lappend bad "[$bterm getName] enters [$partition getName] and leaves by no $exit_name"
          set link {}
          break
        }
        dict incr crossings [$partition getName]
        set link [next_link [$exit getNet]]
        continue
      }
      set flop [lindex $link 1]
      if {[dict get $flops [$flop getName]]} {
        lappend bad "[$flop getName] twice"
        break
      }
      dict set flops [$flop getName] 1
      incr count
      set link [next_link [output_of $flop]]
    }
    if {[lindex $link 0] eq "branch"} {
      lappend bad "[$bterm getName] branches to several scan inputs after $count flops"
    } elseif {[lindex $link 0] ne "port"} {
      lappend bad "[$bterm getName] reaches no scan output after $count flops"
    } elseif {$count > $chain_limit} {
      lappend bad "[$bterm getName] holds $count flops"
    }
    lappend lengths $count
  }
  set left_out [llength [lmap {name on} $flops {if {$on} continue; set name}]]
  if {$left_out} {
    lappend bad "$left_out scan flops on no chain"
  }
  if {![llength $lengths]} {
    lappend bad "no scan input"
  }
  report scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] {, }] :
    "[llength $lengths] chains of at most [tcl::mathfunc::max {*}$lengths] flops, [dict size $flops] scan flops in all, [tcl::mathop::+ 0 {*}[dict values $crossings]] through partitions"}]
}

# Check the layers of pins, supply wires and signal wires
set top_supply_level [[$tech findLayer [dict get $target top_supply_layer]] getRoutingLevel]
set bad {}
foreach bterm [$block getBTerms] {
  set pin_level [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $pin_level} {
        lappend bad "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_supply_level} {
        lappend bad "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
set channel [open $def_file]
set text [read $channel]
close $channel
set start [string first "\nNETS " $text]
set routed 0
if {$start >= 0} {
  set nets [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach {match layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $nets] {
    incr routed
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "unknown layer $layer_name in the wires of $def_file"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend bad "signal wire on $layer_name"
    }
  }
}
set bad [lsort -unique $bad]
report layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 9] {, }] :
  "pins and $routed signal wire segments within [dict get $target top_layer], supplies within [dict get $target top_supply_layer]"}]

puts "check_floorplan $level $stage: $passed checks passed, $failed failed"
if {$failed} {
  exit 1
}
