# Clock tree and timing repair

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 5_place {slow fast}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set halo 2.0

# Take the SRAMs' clock pins off their nets, so that the tree builder puts them on no macro tree of
# their own, ahead of the registers; they go back onto the register tree below
set sram_clocks {}
foreach sram [macros_of $::env(SRAM_CELLS)] {
  set pin [$sram findITerm clk]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    lappend sram_clocks [list $pin [$net getName]]
    $pin disconnect
  }
}

# Build the tree of LVT buffers
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  {*}$clock_tree_options

# Leaf buffers of the tree below a clock net: those that drive registers
proc leaf_buffers {net_name} {
  set found {}
  set queue [list [[ord::get_db_block] findNet $net_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set registers 1
      }
    }
    if {$registers && $driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend found $driver
    }
  }
  return $found
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each SRAM a clock buffer of its own beside its clock pin, as a sibling of the nearest leaf
# buffer of its clock's register tree, so that it is clocked with the registers around it
foreach entry $sram_clocks {
  lassign $entry pin net_name
  set sram [$pin getInst]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set nearest NULL
  set nearest_distance inf
  foreach buffer [leaf_buffers $net_name] {
    lassign [centre [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    error "no leaf buffer of the tree of $net_name for [$sram getName]/clk"
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      $pin connect [$iterm getNet]
    }
  }

  # Place the buffer just outside the SRAM's halo, level with its clock pin
  set sram_box [$sram getBBox]
  set side [expr {$pin_x - [$sram_box xMin] < [$sram_box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$sram_box xMin] : [$sram_box xMax]}]
  set x [expr {[ord::dbu_to_microns $edge] + $side * ($halo + 0.5)}]
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [list [$sram getName]/clk] \
    -location [list $x [ord::dbu_to_microns $pin_y]] -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "SRAM %s clocked beside %s, %.1f um away" [$sram getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
}

# Time the design with the tree built, so that the port budgets count from the registers' mean
# clock arrival
set ::clock_tree_built 1
time_wires placement

# Clock the registers that capture late inputs behind one more buffer, where the paths that they
# launch and their hold have room. Such an input may arrive as late as its port budget lets it and
# then crosses the level, which leaves repair nothing to shorten. The clock check holds these
# registers within 5% of the period of the mean arrival, so only those clocked no later than about
# the mean are moved, by about 15 ps. A buffer drives at most six registers, since more would
# break the clock slew limit.
set mean_arrival [mean_clock_arrival clk slow]
with_output_to_variable ends {
  report_checks -path_delay max -scene slow -from [all_inputs] -to [get_clocks clk] -slack_max 15 \
    -group_path_count 1000 -endpoint_path_count 1 -format end
}
set late_clocks [dict create]
foreach {line pin} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+} $ends] {
  set inst [get_name [get_cells -of_objects [get_pins $pin]]]
  set clock_pin [get_pins -quiet $inst/CLK]
  set outputs [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
  if {![llength $clock_pin] || ![llength $outputs]} {
    continue
  }
  set launch_slack [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  set hold_slack [get_property [get_pins $pin] slack_min]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {$launch_slack < 30 || $hold_slack < 25 || $arrival - $mean_arrival > 20} {
    continue
  }
  set net [get_name [get_nets -of_objects $clock_pin]]
  if {![dict exists $late_clocks $net] || $clock_pin ni [dict get $late_clocks $net]} {
    dict lappend late_clocks $net $clock_pin
  }
}
dict for {net pins} $late_clocks {
  for {set first 0} {$first < [llength $pins]} {incr first 6} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [lrange $pins $first [expr {$first + 5}]] \
      -buffer_name clkbuf_late -net_name clknet_late
  }
  puts "Clock of [llength $pins] registers on $net delayed"
}

# Repair slew and load on the new nets, then setup at both corners
# Hold waits for the global routes, because the estimates from the placement make the clock nets
# slower than they are, and hold buffers added for them cost setup on the input buses.
repair_design
run_hook repair
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
check_placement -verbose

# Report the stage on the legal placement
time_wires placement
report_stage cts
save_stage 6_cts
