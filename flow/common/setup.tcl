# Layout setup shared by every stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Cells that no step may add or resize to
set dont_use_cells $::env(DONT_USE_CELLS)

# Hold slack (ps) that the ECO keeps in hand, 5 unless the level asks for more
set hold_margin 5
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}

# Setup slack (ps) that the repairs after placement keep in hand, 10 unless the level asks for more
set setup_margin 10
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_MARGIN)
}

# Read technology, cells and macros for one corner, or for several in one session, each as a timing
# corner of its own name
proc read_libraries {{corners slow}} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(SRAM_CELLS) {
    read_lef $::platform/lef/$macro.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(ABSTRACTS)/$block/$::env(PARTITION_VIEWS)/$block.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set lib_dir $::platform/lib/NLDM
    foreach vt {RVT LVT SLVT} {
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }

    # SRAMs have one typical view for every corner
    foreach macro $::env(SRAM_CELLS) {
      read_liberty {*}$scene $lib_dir/$macro.lib
    }

    # Partition views, for the top
    foreach block $::env(BLOCKS) {
      read_liberty {*}$scene $::env(ABSTRACTS)/$block/$::env(PARTITION_VIEWS)/${block}_$corner.lib
    }
  }
}

# Read the constraints, which carry the sign-off derates, and the wire values
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl

  # Estimate clock wires on M5, where the trunks run
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use_cells
}

# Find the parasitics of the wires: estimated from the placement or the global routes, or extracted
# and handed to the timer through a SPEF file
proc find_parasitics {kind} {
  switch $kind {
    placement {estimate_parasitics -placement}
    global_routing {estimate_parasitics -global_routing}
    extracted {
      extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
      write_spef $::results/extracted.spef
      read_spef $::results/extracted.spef
    }
  }
}

# Time the design on its wires: read the constraints again once the wires have parasitics, so that
# the port budgets count from the registers' mean clock arrival on those wires, time the scan paths,
# and find the parasitics once more, since a load set after them is timed wrongly until then
proc time_wires {kind} {
  find_parasitics $kind
  read_constraints
  time_scan_paths
  find_parasitics $kind
}

# Open the database of an earlier stage
proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::results/$name.odb
  read_constraints
}

# Write the database of this stage
proc save_stage {name} {
  puts "Writing $::results/$name.odb"
  write_db $::results/$name.odb
}

# Source a hook of the tool set, where it has one for this step
proc run_hook {step} {
  set hook $::env(LAYOUT_HOOKS)/$step.tcl
  if {[file exists $hook]} {
    puts "Hook $step"
    source $hook
  }
}

# Instances of the given masters, in the order of their names
proc macros_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# Area of the standard cells in square microns, fill left out
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Count placed cells by threshold voltage, leaving out macros, taps and fill; return the SLVT share
proc report_cell_counts {file} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  set physical 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      incr physical
      continue
    }
    switch -glob [$master getName] {
      *_ASAP7_75t_SL {dict incr counts SLVT}
      *_ASAP7_75t_L  {dict incr counts LVT}
      *_ASAP7_75t_R  {dict incr counts RVT}
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set channel [open $file w]
  puts $channel [format "%-10s %8s %7s" class cells share]
  foreach class {LVT RVT SLVT} {
    puts $channel [format "%-10s %8d %6.1f%%" $class [dict get $counts $class] [expr {100.0 * [dict get $counts $class] / max($cells, 1)}]]
  }
  puts $channel [format "%-10s %8d" logic $cells]
  puts $channel [format "%-10s %8d" "taps, fill" $physical]
  close $channel
  set slvt_share [expr {100.0 * [dict get $counts SLVT] / max($cells, 1)}]
  puts [format "Cells %d, SLVT %.1f%%, taps %d" $cells $slvt_share $physical]
  return $slvt_share
}

# Time the scan paths too: the functional SDC holds scan_en low by case analysis, so free it for
# repair, or shift paths would get no hold repair, and scan_en's own tree would get none either
proc time_scan_paths {} {
  if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]

    # Leave scan_en's setup to capture, which times its fall at 5 ns
    # Its hold is the same in every mode and is repaired here. Setup at the functional period, even
    # over two periods, made its long buffer chains the cells with the most slack, so that the ECO's
    # SLVT recovery undid every large batch and left the controller at 35.4% SLVT.
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Area of the standard cells and macros over the core, in percent
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  expr {100 * ([standard_cell_area] + $macro_area) / $core_area}
}

# Write a stage's paths, limits and summary, and print the summary in one line; extra is a dict
# of further figures, such as overflow or router violations
proc report_stage {stage {extra {}}} {
  set reports $::reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
    > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt
  report_clock_skew > $reports/${stage}_skew.txt

  set figures [dict create]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    dict set figures setup_wns_ps_$corner [expr {min([sta::worst_slack -max -scene $corner], 0)}]
    dict set figures setup_tns_ps_$corner [sta::total_negative_slack -max -scene $corner]
    dict set figures hold_wns_ps_$corner [expr {min([sta::worst_slack -min -scene $corner], 0)}]
    dict set figures hold_tns_ps_$corner [sta::total_negative_slack -min -scene $corner]
  }
  set slew_violations [sta::max_slew_violation_count]
  set capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures slew_violations $slew_violations
  dict set figures capacitance_violations $capacitance_violations
  dict set figures cell_um2 [standard_cell_area]
  dict set figures utilization_pct [utilization]
  set figures [dict merge $figures $extra]

  set channel [open $reports/${stage}_summary.txt w]
  set line {}
  dict for {name value} $figures {
    set text [expr {$value == round($value) ? [format %.0f $value] : [format %.2f $value]}]
    puts $channel "$name $text"
    lappend line "$name $text"
  }
  close $channel
  puts "[string totitle [string map {_ " "} $stage]]: [join $line {, }]"
}

# Count the violations in a router's report; a missing report counts as a failure
proc router_violations {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Keep more hold in hand at the SRAMs' clock pins for repair, on top of the constraints' 8 ps:
# SRAM_HOLD_MARGIN of the level, or 15 ps, since sign-off was once seen to time the SRAMs' clock
# buffers and input wires about 10 ps worse at the fast corner than the router does
proc hold_margin_at_srams {} {
  set extra 15
  if {[info exists ::env(SRAM_HOLD_MARGIN)] && $::env(SRAM_HOLD_MARGIN) ne ""} {
    set extra $::env(SRAM_HOLD_MARGIN)
  }
  foreach sram [macros_of $::env(SRAM_CELLS)] {
    set_clock_uncertainty -hold [expr {8 + $extra}] [get_pins [$sram getName]/clk]
  }
}
