# Netlist of the scan-stitched level

source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/4_scan_stitch.odb

# Leave out taps, fill and other cells without logic
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical_cells [$master getName]
    }
  }
}

# Write the netlist for the equivalence check
set netlist_dir $results/equiv/netlist
file mkdir $netlist_dir
write_verilog -remove_cells $physical_cells $netlist_dir/$level.v
