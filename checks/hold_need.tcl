# Hold slack behind each hold buffer

set level $::env(HOLD_LEVEL)
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set runs $::env(FLAT_RUNS)
set tag [dict get {slow SS fast FF} $corner]
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner

# Read the whole design, or one level with the top over its partitions' views of the corner
if {$level eq "flat"} {
  read_flat_design
  set sdc_level tridacna_rb
} else {
  if {$level eq "tridacna_rb"} {
    foreach block {bank_slice replay_ctrl} {
      read_liberty $::env(HOLD_VIEWS)/$block/views/${block}_$corner.lib
    }
  }
  read_verilog $runs/$level/layout/final.v
  link_design $level
  read_spef $runs/$level/parasitics/$tag.spef
  set sdc_level $level
}
set ::clock_tree_built 1
read_sdc constraints/$sdc_level/$mode.sdc
set_propagated_clock [all_clocks]

# Write each hold buffer's output slack and own delay
set channel [open $::env(HOLD_REPORT) w]
set count 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  set name [get_full_name $cell]
  if {![string match hold* [file tail $name]]} {
    continue
  }
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set delay [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall]) - \
    min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
  puts $channel [format "%s %.2f %.2f" $name [get_property $output slack_min] $delay]
  incr count
}
close $channel
puts "Hold buffers of $level in $mode at the $corner corner: $count, worst hold [format %.1f [sta::worst_slack -min]] ps"
