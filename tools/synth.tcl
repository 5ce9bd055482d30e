# Synthesis of one level with gatesyn

set level [lindex $argv 0]
set out_dir $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
set_thread_count $env(THREADS)

# Read the slow corner in three thresholds, SRAMs last
foreach vt {RVT LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $env(SRAM_CELLS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Bar scan flops, which layout swaps in, cells without a scan twin and the platform's weak sizes
set_dont_use [concat SDF* $env(DONT_USE_CELLS)]

# Read the design, partitions as black boxes
foreach box $env(SYNTH_BOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level -library_dir $env(SYNTH_LIBRARY) {*}$env(SYNTH_RTL)

# Keep registers as the RTL names them, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep synchronizers as modules, so that scan can leave their flops out
set_keep_hierarchy *synchronizer*
link_design
set synchronizers {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == true"] {
  if {[string match *synchronizer* [get_property $cell ref_name]]} {
    lappend synchronizers [get_full_name $cell]
  }
}

# Read the level's constraints; the SDC may source the sign-off helpers
set clock_tree_built 0
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Take the level's effort where its settings give one
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  synthesize -effort $env(SYNTH_EFFORT)
} else {
  synthesize
}
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist $out_dir/$level.v

# Write the synchronizer instances for scan insertion
set channel [open $out_dir/synchronizers.txt w]
foreach name [lsort $synchronizers] {
  puts $channel $name
}
close $channel

# Count cells by threshold voltage; the specification allows at most 32% SLVT
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  switch -glob $ref {
    *_ASAP7_75t_SL {dict incr counts SLVT}
    *_ASAP7_75t_L  {dict incr counts LVT}
    *_ASAP7_75t_R  {dict incr counts RVT}
    default        {dict incr counts other}
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
set slvt_share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 0}]
set channel [open $out_dir/threshold.txt w]
puts $channel [format "%-8s %8s %7s" class cells share]
foreach class {LVT RVT SLVT} {
  puts $channel [format "%-8s %8d %6.1f%%" $class [dict get $counts $class] [expr {$cells ? 100.0 * [dict get $counts $class] / $cells : 0}]]
}
puts $channel [format "%-8s %8d" "standard" $cells]
puts $channel [format "%-8s %8d" "other" [dict get $counts other]]
close $channel
puts [format "Standard cells %d, SLVT %.1f%%" $cells $slvt_share]
if {$slvt_share > 32.0} {
  puts "Error: SLVT share [format %.1f $slvt_share]% is over the limit of 32%"
  exit 1
}
