# Checks on the globally placed design: constraints, macros and supplies

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 4_scan_stitch
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
run_hook check_place
set failures {}

# Check that every port and endpoint is constrained
puts "Checking constraints"
if {![check_setup -verbose]} {
  lappend failures constraints
}

# Check macros and cells by legalizing the global placement in memory
puts "Checking placement"
if {[catch {detailed_placement} message] || [catch {check_placement -verbose} message]} {
  puts "Error: $message"
  lappend failures placement
}

# Check that every supply pin of the legalized cells and macros is on a net and the grid is connected
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins"
}
foreach net {VDD VSS} {
  puts "Checking supply $net"
  if {[catch {check_power_grid -net $net} message]} {
    puts "Error: $message"
    lappend failures "supply $net"
  }
}

# Write the netlist for the equivalence check
write_verilog $results/4_scan_stitch.v

if {[llength $failures]} {
  puts "Error: placement checks failed: [join $failures {, }]"
  exit 1
}
puts "Placement checks passed"
