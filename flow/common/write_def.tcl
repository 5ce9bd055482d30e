# DEF of the placed level for a picture

source $::env(FLOW_DIR)/common/setup.tcl
read_libraries
read_db $results/5_place.odb

# Leave the rails and straps out, so that the cells show under them
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $results/picture.def
