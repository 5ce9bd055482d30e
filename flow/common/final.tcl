# Fill, final database, netlist and parasitics

source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage 9_eco {slow fast}

# Fill the gaps in the rows with fill cells that carry no metal beyond their rails, since the
# wires are already routed; each threshold voltage has its own, so that the implants meet
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction
save_stage final
write_def $results/final.def
puts "Writing $results/final.def"
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $results/final.v
puts "Writing $results/final.v"

# Extract the wires and write the parasitics of each corner; the kit has one set of rules, so the
# corners' files are alike
time_wires extracted
foreach corner {slow typical fast} {
  write_spef $results/final_$corner.spef
  puts "Writing $results/final_$corner.spef"
}

report_stage final

# Hold the SLVT share to the specification's limit, which the repairs after placement can push up
set slvt_share [report_cell_counts $reports/final_cells.txt]
if {$slvt_share > 32.0} {
  error [format "SLVT share %.1f%% is over the limit of 32%%" $slvt_share]
}
