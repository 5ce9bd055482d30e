# B0 timing ECO round

source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
set round $::env(ECO_ROUND)
set stage eco_b0_$round
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slvt_limit $::env(ECO_SLVT_LIMIT)

# Open the routed database that the round starts from, with the parasitics extracted from it
read_libraries {slow fast}
if {$round == 1} {
  read_db $results/a0/final.odb
  set spef_files [dict create slow $results/a0/final_slow.spef fast $results/a0/final_fast.spef]
} else {
  set previous eco_b0_[expr {$round - 1}]
  read_db $results/$previous.odb
  set spef_files [dict create slow $results/$previous.spef fast $results/$previous.spef]
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# Read each corner's parasitics, then the constraints, and the parasitics once more, since the port
# budgets count from the registers' clock arrival on these wires
proc read_corner_parasitics {spef_files} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
}
read_corner_parasitics $spef_files
read_constraints
time_scan_paths
read_corner_parasitics $spef_files

# Count logic cells and SLVT cells, leaving out macros, taps and fill
proc slvt_cells {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $logic
}
proc slvt_share {} {
  lassign [slvt_cells] slvt logic
  expr {100.0 * $slvt / max($logic, 1)}
}

# Worst slacks as they are, beside the stage report's misses
proc round_figures {} {
  dict create slvt_pct [slvt_share] setup_slack_ps_slow [sta::worst_slack -max -scene slow] \
    hold_slack_ps_slow [sta::worst_slack -min -scene slow] hold_slack_ps_fast [sta::worst_slack -min -scene fast]
}

# Report the round's start: setup at the slow corner, hold at both
remove_fillers
report_stage ${stage}_start [round_figures]

# Skip the round where the design already meets the B0 margins
proc misses {setup_margin} {
  set count 0
  if {[sta::worst_slack -max -scene slow] < $setup_margin} {
    incr count
  }
  foreach scene {slow fast} {
    if {[sta::worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
if {[misses $setup_margin] == 0} {
  puts "ECO round $round: nothing to repair"
  save_stage $stage
  write_def $results/$stage.def
  file copy -force [dict get $spef_files slow] $results/$stage.spef
  report_stage $stage [dict merge [round_figures] [dict create router_violations 0 changed_cells 0]]
  exit
}

# Note each cell's master and place, and the nets on its pins
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc changed_since {before} {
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
  return $changed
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

# Freeze the clock tree: its nets and the cells that drive them stay as they are
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $clock_nets
set_dont_touch $clock_cells
puts "ECO round $round: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Note the hold slack of every end under the margin at either corner, with the SRAMs' own margin
hold_margin_at_srams
proc hold_ends {margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
  }
  return $ends
}
set hold_start [hold_ends $hold_margin]

# Judge every round against the first round's figures, which are the A0 database's: an end that a
# round's routing moved under its A0 slack is then mended in the next round, which would otherwise
# start from the fallen value and see no fall
set hold_start_file $results/eco_b0_hold_start.txt
if {$round == 1} {
  set channel [open $hold_start_file w]
  puts $channel $hold_start
  close $channel
} else {
  set channel [open $hold_start_file]
  set hold_start [read $channel]
  close $channel
}

# Repair slew and load, then setup at the slow corner by sizing, threshold swaps, buffering and moves;
# pins stay on their nets and logic keeps its form, unless the level sets ECO_LOGIC_MOVES, which lets
# the repair also swap like pins and clone gates (both within the frozen logic of the B0 sign-off);
# the repair's last steps, which may change the clock tree, are left out; the hook keeps the repair
# to the cells of failing paths
global_route -start_incremental
repair_design
run_hook repair
set eco_repair_options {}
run_hook eco_repair
set logic_options [expr {$::env(ECO_LOGIC_MOVES) ? {} : {-skip_pin_swap -skip_gate_cloning}}]
repair_timing -setup -setup_margin $setup_margin {*}$logic_options -skip_last_gasp \
  {*}$eco_repair_options

# Swap the cells on each path under the swap margin to the next faster threshold voltage, one at a
# time and the worst path first, and keep a swap only where the path's end gains 0.5 ps and the hold
# of every end behind the cell stays at the margin or where it was; a round swaps at most
# ECO_SWAP_SHARE percent of the cells. The register that captures the path is tried first, for its
# setup time. Clock gates and the registers that launch a path keep their masters, because a swap
# there changes the clock-to-output of every path behind them at once. The capture register's clock
# pin takes 0.03 fF more as SLVT than as RVT (the kit's Liberty at SS), under 0.2% of a leaf net's
# load, so its neighbours' clock arrival does not move.
proc faster_master {name} {
  switch -glob $name {
    *_ASAP7_75t_R {return [regsub {_R$} $name {_L}]}
    *_ASAP7_75t_L {return [regsub {_L$} $name {_SL}]}
  }
  return ""
}
proc output_hold {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [expr {min($slack, [get_property [sta::db_to_sta_pin $iterm] slack_min])}]
    }
  }
  return $slack
}
set held [dict create]
foreach cell $clock_cells {
  dict set held [get_full_name $cell] 1
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      dict set held [[$iterm getInst] getName] 1
    }
  }
}
set swap_margin $::env(ECO_AIM)
set paths {}
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -slack_max $swap_margin -group_path_count 2000 -endpoint_path_count 1] {
  set cells {}
  set end_point [get_property $path_end endpoint]
  if {![llength [get_ports -quiet [get_full_name $end_point]]]} {
    set capture [get_cells -of_objects $end_point]
    if {[get_property [get_lib_cells -of_objects $capture] is_sequential]} {
      lappend cells [get_full_name $capture]
    }
  }
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name ni $cells && ![dict exists $held $name]} {
      lappend cells $name
    }
  }
  lappend paths [list [get_full_name [get_property $path_end endpoint]] $cells \
    [expr {[llength $cells] && [info exists capture] && [lindex $cells 0] eq [get_full_name $capture]}]]
  unset -nocomplain capture
}
lassign [slvt_cells] slvt logic
set swaps 0
set swap_limit [expr {int($logic * $::env(ECO_SWAP_SHARE) / 100.0)}]
foreach path $paths {
  lassign $path end cells captured
  if {$swaps >= $swap_limit} {
    break
  }
  set end_pin [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  foreach name $cells {
    set end_slack [get_property $end_pin slack_max]
    if {$end_slack >= $swap_margin || $swaps >= $swap_limit} {
      break
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set faster [faster_master [$master getName]]
    if {$faster eq "" || ([string match *_SL $faster] && 100.0 * ($slvt + 1) / $logic > $slvt_limit)} {
      continue
    }
    set hold_before [output_hold $inst]
    if {![$inst swapMaster [[ord::get_db] findMaster $faster]]} {
      continue
    }
    # A capture register's faster clock-to-output may take the hold of the ends behind it under the
    # margin, but not under zero, since the hold mends below pad those ends again
    set hold_floor [expr {$captured && $name eq [lindex $cells 0] ? 0 : min($hold_margin, $hold_before)}]
    if {[get_property $end_pin slack_max] < $end_slack + 0.5 || [output_hold $inst] < $hold_floor} {
      $inst swapMaster $master
      continue
    }
    incr swaps
    if {[string match *_SL $faster]} {
      incr slvt
    }
  }
}
puts "ECO round $round: $swaps cells on [llength $paths] missing paths swapped to a faster threshold voltage"

# Hold the SLVT share to the limit: cells that the repair made SLVT go back to their former master,
# those with the most setup slack first, and new SLVT cells become LVT
set slvt_before_guard [slvt_share]
if {$slvt_before_guard > $slvt_limit} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master]} {
      continue
    }
    if {[dict exists $before $name]} {
      set former [lindex [dict get $before $name] 0]
      if {[string match *_ASAP7_75t_SL $former]} {
        continue
      }
    } else {
      set former [regsub {_SL$} $master {_L}]
    }
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || ([$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK")} {
        set slack [expr {min($slack, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
      }
    }
    lappend candidates [list $slack $inst $former]
  }
  lassign [slvt_cells] slvt logic
  set reverted 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {100.0 * $slvt / $logic <= $slvt_limit} {
      break
    }
    lassign $candidate slack inst former
    set master [[ord::get_db] findMaster $former]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr slvt -1
      incr reverted
    }
  }
  puts [format "ECO round %d: SLVT %.2f%% after setup repair, %d cells off SLVT, now %.2f%%" \
    $round $slvt_before_guard $reverted [slvt_share]]
}

# Mend hold only at the ends that fell under the margin and under their own slack at the start of the
# round, with a small buffer before the pin that is kept where setup keeps its margin; the ends that
# were under the margin in A0 and met at sign-off stay as they are, since padding every end under the
# margin would spend the instance limit for nothing
set worse {}
dict for {name slack} [hold_ends $hold_margin] {
  set start [expr {[dict exists $hold_start $name] ? [dict get $hold_start $name] : $hold_margin}]
  if {$slack < min($hold_margin, $start) - 0.1} {
    lappend worse [list $name $slack [expr {min($hold_margin, $start)}]]
  }
}
set mended 0
foreach end $worse {
  lassign $end name slack target
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO round $round: hold at $name fell to [format %.1f $slack] ps and is left, since it is a port"
    continue
  }
  set setup_before [get_property $pin slack_max]
  set buffer [get_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name hold_b0 -net_name hold_b0]]
  if {$buffer eq ""} {
    error "no buffer was inserted before $name"
  }
  if {[get_property $pin slack_min] < $target || [get_property $pin slack_max] < min($setup_margin, $setup_before)} {
    remove_buffers $buffer
    puts "ECO round $round: hold at $name fell to [format %.1f $slack] ps, and a buffer does not mend it"
  } else {
    incr mended
  }
}
puts "ECO round $round: [llength $worse] ends fell under the hold margin, $mended mended by a buffer each"

# Legalize the new and changed cells alone, with every other cell locked
set changed [changed_since $before]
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

# Take the wires off every net whose pins changed or moved, so that the router routes them anew; a
# threshold swap in place keeps the footprint and its pins, so its wires stay
proc swapped_in_place {before name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] master x y orient
  set base {^(.*)_ASAP7_75t_(R|L|SL)$}
  expr {[list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]
    && [regsub $base $master {\1}] eq [regsub $base [[$inst getMaster] getName] {\1}]}
}
set changed [changed_since $before]
set touched {}
foreach name $changed {
  if {[swapped_in_place $before $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend touched {*}[nets_of $inst]
  }
  if {[dict exists $nets_before $name]} {
    lappend touched {*}[dict get $nets_before $name]
  }
}
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO round $round: [llength $changed] cells changed, $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/${stage}_drc.rpt -verbose 1

# Repair setup again on the routed and extracted wires, where the tool set has a step for it
run_hook eco_routed
set changed [changed_since $before]

# Save before extraction, which drops the router's patches
unset_dont_touch $clock_nets
unset_dont_touch $clock_cells
save_stage $stage
write_def $results/$stage.def
set violations [router_violations $reports/${stage}_drc.rpt]

# Time the round's result on its extracted wires
time_wires extracted
file rename -force $results/extracted.spef $results/$stage.spef
report_stage $stage [dict merge [round_figures] [dict create router_violations $violations changed_cells [llength $changed]]]
if {$violations} {
  error "$violations router violations are left, listed in $reports/${stage}_drc.rpt"
}
