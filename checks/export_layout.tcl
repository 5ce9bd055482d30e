# Netlist and DEF of a layout database

read_db $::env(LAYOUT_DB)

# Write the DEF
if {[info exists ::env(DEF_OUT)] && $::env(DEF_OUT) ne ""} {
  file mkdir [file dirname $::env(DEF_OUT)]
  write_def $::env(DEF_OUT)
}

# Write the netlist without taps, fill and other cells that carry no logic
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  file mkdir [file dirname $::env(NETLIST_OUT)]
  write_verilog -remove_cells $physical_cells $::env(NETLIST_OUT)
}
