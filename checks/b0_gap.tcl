# Setup gap to the B0 clock

set level $::env(GAP_LEVEL)
set period $::env(GAP_PERIOD)
set report $::env(GAP_REPORT)
set runs $::env(FLAT_RUNS)
source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries slow

# Read one level with its parasitics, the top over its partitions' slow views, or the whole design
if {$level eq "flat"} {
  read_flat_design
  set sdc_level tridacna_rb
} else {
  if {$level eq "tridacna_rb"} {
    foreach block {bank_slice replay_ctrl} {
      read_liberty $::env(GAP_VIEWS)/$block/views/${block}_slow.lib
    }
  }
  read_verilog $runs/$level/layout/final.v
  link_design $level
  read_spef $runs/$level/parasitics/SS.spef
  set sdc_level $level
}

# Read the functional constraints with the period replaced; the port budgets are shares of it, so
# the whole file is read again rather than the clock alone
set sdc_dir [file normalize constraints/$sdc_level]
set channel [open $sdc_dir/func.sdc]
set text [read $channel]
close $channel
set found [regsub {set sdc_dir \[file dirname \[info script\]\]} $text "set sdc_dir $sdc_dir" text]
incr found [regsub {set clk_period \d+} $text "set clk_period $period" text]
if {$found != 2} {
  error "func.sdc of $sdc_level has no period or folder line to replace"
}
set sdc $report.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Timing $level at $period ps"

# Name a path's end by its register bank or port, without bit indices, pin and slice number
proc path_class {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] == 0} {
    set name [file dirname $name]
  }
  regsub -all {\[\d+\]} $name {[*]} name
  regsub {\$_.*$} $name {} name
  regsub -all {u_slice\d} $name {u_slice*} name
  regsub {_\d+$} $name {} name
  return $name
}

# Group the failing ends by the classes of their worst paths
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set key "[path_class [get_property $path startpoint]] -> [path_class [get_property $path endpoint]]"
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $classes {
  lappend rows [list $key {*}$value]
}
set channel [open $report.classes.txt w]
puts $channel [format "%8s %10s  %s" ends worst_ps class]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst
  puts $channel [format "%8d %10.1f  %s" $count $worst $key]
}
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report.paths.txt

# Summarize
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set line [format "B0 gap %s at %s ps: WNS %.1f ps, TNS %.3f ns, %d failing ends in %d classes" \
  $level $period $wns [expr {$tns / 1000.0}] [llength $paths] [dict size $classes]]
set channel [open $report.txt w]
puts $channel $line
close $channel
puts $line
