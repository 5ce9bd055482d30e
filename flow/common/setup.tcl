# Layout setup shared by every stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# Cells that no step may add or resize to
set dont_use_cells $::env(DONT_USE_CELLS)

# Read technology, cells and macros for one corner
proc read_libraries {{corner slow}} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::platform/lib/NLDM

  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # SRAMs have one typical view for every corner
  foreach macro $::env(SRAM_CELLS) {
    read_lef $::platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }

  # Partition abstracts, for the top
  foreach block $::env(BLOCKS) {
    read_lef $::env(ABSTRACTS)/$block/abstract/$block.lef
    read_liberty $::env(ABSTRACTS)/$block/abstract/${block}_$corner.lib
  }
}

# Read the constraints, which carry the sign-off derates, and the wire values
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  set ::clock_tree_built 0
  read_sdc $sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Open the database of an earlier stage
proc load_stage {name {corner slow}} {
  read_libraries $corner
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

# Area of the standard cells in square microns
proc standard_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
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
