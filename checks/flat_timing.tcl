# Flat timing of the whole design

set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(FLAT_REPORT)

source [file join [file dirname [info script]] flat_design.tcl]
read_corner_libraries $corner
read_flat_design

# List the drivers without parasitics
report_parasitic_annotation -report_unannotated > $report.annotation.txt

# Count unannotated drivers that have loads; a full adder's unused carry output has none
set channel [open $report.annotation.txt]
set loaded_unannotated {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded_unannotated $name
  }
}
close $channel

# Time the mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/tridacna_rb/$mode.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report.setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $report.setup_ends.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end > $report.hold_ends.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.txt

# Summarize the worst slack of each kind
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 && ![llength $loaded_unannotated] ? "PASS" : "FAIL"}]
set line [format "%s flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d loaded nets without parasitics" \
  $verdict $mode $corner $setup $hold [llength $loaded_unannotated]]
set channel [open $report.txt w]
puts $channel $line
close $channel
puts $line
