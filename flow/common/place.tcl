# Placement repair and legalization

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 4_scan_stitch
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Put a buffer at every port, so that no port meets logic directly; buffer_ports passes by the ports
# under case analysis, which get theirs one at a time
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach port {scan_en test_mode} {
  if {[llength [get_ports -quiet $port]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name input_$port
  }
}

# Repair slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
run_hook repair
repair_design

# Repair setup on the placed wires
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  > $reports/place_setup.txt
report_checks -unconstrained -path_delay max -format end -group_path_count 100 > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
set slvt_share [report_cell_counts $reports/place_cells.txt]

# Summarize slack and utilization, cells, taps and macros over the core
set worst_slack [sta::worst_slack -max]
set wns [expr {min($worst_slack, 0)}]
set tns [sta::total_negative_slack -max]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set cell_area [standard_cell_area]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set channel [open $reports/place_summary.txt w]
puts $channel [format "worst_slack_ps %.1f" $worst_slack]
puts $channel [format "wns_ps %.1f" $wns]
puts $channel [format "tns_ps %.1f" $tns]
puts $channel [format "core_um2 %.1f" $core_area]
puts $channel [format "cell_um2 %.1f" $cell_area]
puts $channel [format "macro_um2 %.1f" $macro_area]
puts $channel [format "utilization_pct %.1f" $utilization]
close $channel
puts [format "Placement: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%" $wns $tns $utilization]

# Report the SLVT share, which repair can push over the limit here; the ECO brings it back under it
if {$slvt_share > 32.0} {
  puts [format "SLVT share %.1f%% is over the limit of 32%%, for the ECO to recover" $slvt_share]
}

save_stage 5_place
