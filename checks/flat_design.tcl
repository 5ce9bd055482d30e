# Whole design for flat timing

# Read the cells and SRAMs of one corner
proc read_corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# Read every level's final netlist, link the top over the partitions' netlists, and annotate the
# top and each copy of a partition with its own parasitics
proc read_flat_design {} {
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design tridacna_rb
  read_spef $::env(FLAT_SPEF_tridacna_rb)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(FLAT_SPEF_bank_slice)
  }
  read_spef -path u_ctrl $::env(FLAT_SPEF_replay_ctrl)
}
