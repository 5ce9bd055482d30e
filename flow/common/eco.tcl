# Timing ECO on the routed design

source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage 8_detail_route {slow fast}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Bring the SLVT share under the specification's 32% with cells that keep this much setup slack (ps);
# a level can ask for a lower share
set slvt_target 30.0
if {[info exists ::env(SLVT_TARGET)] && $::env(SLVT_TARGET) ne ""} {
  set slvt_target $::env(SLVT_TARGET)
}
set slvt_margin 25.0

# Swap SLVT cells with the most setup slack to LVT, in batches, until the SLVT share is down to the
# target; LVT has the same footprint, so the wires stay. A batch that costs the worst slack is undone
# and tried again at half the size, since a path through several swapped cells can lose more than
# each cell's own slack. A cell's slack is the least at any of its pins but the clock, since a
# register's data input can have far less than its output, and LVT lengthens its setup time.
proc recover_slvt {target_share margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set batch_size 2000
  for {set round 0} {$round < 40 && $batch_size >= 50} {incr round} {
    set logic 0
    set candidates {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
      }
      incr logic
      if {![string match *_ASAP7_75t_SL [$master getName]]} {
        continue
      }
      set slack 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK")} {
          set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
      lappend candidates [list $slack $inst]
    }
    set slvt [llength $candidates]
    set share [expr {100.0 * $slvt / max($logic, 1)}]
    if {$share <= $target_share} {
      break
    }
    set wanted [expr {int(ceil($slvt - $target_share * $logic / 100.0))}]
    set batch {}
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate slack inst
      if {$slack < $margin || [llength $batch] >= min($wanted, $batch_size)} {
        break
      }
      lappend batch $inst
    }
    if {$batch eq {}} {
      break
    }
    set worst_before [sta::worst_slack -max]
    set swapped {}
    foreach inst $batch {
      set master [$inst getMaster]
      set lvt [$db findMaster [regsub {_SL$} [$master getName] {_L}]]
      if {$lvt ne "NULL" && [$inst swapMaster $lvt]} {
        lappend swapped [list $inst $master]
      }
    }
    if {[sta::worst_slack -max] < min($worst_before, $margin) - 0.5} {
      foreach pair $swapped {
        lassign $pair inst master
        $inst swapMaster $master
      }
      puts [format "SLVT recovery: a batch of %d cells cost setup, undone" [llength $swapped]]
      set batch_size [expr {$batch_size / 2}]
      continue
    }
    puts [format "SLVT recovery: %d cells to LVT, share %.1f%%" [llength $swapped] [expr {100.0 * ($slvt - [llength $swapped]) / max($logic, 1)}]]
  }
}

# Count the misses on the extracted wires; setup counts as missed under the margin that repair keeps
# in hand, since sign-off reads the paths from the inputs across the level up to 10 ps slower
proc misses {} {
  set count 0
  foreach scene [sta::scenes] {
    if {[sta::worst_slack -max -scene [$scene name]] < $::setup_margin} {
      incr count
    }
    if {[sta::worst_slack -min -scene [$scene name]] < 0} {
      incr count
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Count the misses under the level's repair hook, so that an input that the extracted wires leave
# short of a margin that the hook sets is repaired here, then read the real budgets for the reports
time_wires extracted
set hold_repair_options {}
run_hook repair
set missed [misses]
time_wires extracted
if {$missed == 0} {
  puts "ECO: nothing to repair"
  recover_slvt $slvt_target $slvt_margin
  report_stage eco [dict create router_violations 0]
  save_stage 9_eco
  exit
}

# Note each cell's master and place, to find the nets that the repair touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set before [cell_states]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [nets_of $inst]
}

# Repair slew, setup and hold on the extracted wires
global_route -start_incremental
repair_design
set hold_repair_options {}
run_hook repair
repair_timing -setup -setup_margin $setup_margin
hold_margin_at_srams
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60 {*}$hold_repair_options

# Mend the ends that hold repair leaves under its margin, where one more of its buffers would break
# setup: a small SLVT buffer before the pin adds about 8 ps at the fast corner and 17 ps at the slow
# one; it is taken out again where setup keeps less than 8 ps by the estimate of its wires, which
# routing can make 10 ps slower
with_output_to_variable ends {
  report_checks -path_delay min -scene fast -slack_max 5 -group_path_count 1000 -endpoint_path_count 1 -format end
}
set mended 0
foreach {line pin} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+} $ends] {
  if {[get_property [get_pins $pin] slack_max] < 20} {
    continue
  }
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name hold_mend -net_name hold_mend]
  estimate_parasitics -placement
  if {[get_property [get_pins $pin] slack_max] < 8} {
    remove_buffers [get_name $buffer]
  } else {
    incr mended
  }
}
puts "ECO: $mended hold ends mended by a buffer each"

# Legalize the new and resized cells alone
set after [cell_states]
set changed {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend changed $name
  }
}
set changed_names [dict create]
foreach name $changed {
  dict set changed_names $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so that the router routes them anew
set touched {}
foreach name $changed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend touched {*}[nets_of $inst]
  }
  if {[dict exists $nets_before $name]} {
    lappend touched {*}[dict get $nets_before $name]
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells changed, [llength $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1
save_stage 9_eco
set violations [router_violations $reports/eco_drc.rpt]

time_wires extracted
recover_slvt $slvt_target $slvt_margin
save_stage 9_eco
report_stage eco [dict create router_violations $violations changed_cells [llength $changed]]
if {$violations} {
  error "$violations router violations are left, listed in $reports/eco_drc.rpt"
}
