# Bank slice interfaces

# Loads and drivers
# A partition's timing views are written with SDC_FOR_VIEWS=1, because a driving cell
# would be counted into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  source $sdc_dir/drivers.sdc
}

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Give ports a share of the clk period outside the slice
proc outside_share {direction share ports} {
  set delay [expr {$share * $::clk_period}]
  set_${direction}_delay {*}$::clk_reference -max $delay $ports
  set_${direction}_delay {*}$::clk_reference -min 0 $ports
}

# Write bus, west in and east out
outside_share input 0.55 [get_ports {wr_in_data[*]}]
outside_share output 0.55 [get_ports {wr_out_data[*]}]

# Write valid, west in and east out
# The valid enables the write data's clock gate, whose clock arrives ahead of the registers' once the
# tree is built, so it gets a larger share inside the slice than the data.
outside_share input 0.60 [get_ports wr_in_valid]
outside_share output 0.50 [get_ports wr_out_valid]

# Read stream, west in and east out
outside_share input 0.30 [get_ports {rd_in_valid rd_in_data[*] rd_in_error}]
outside_share output 0.80 [get_ports {rd_out_valid rd_out_data[*] rd_out_error}]

# Requests from the controller, north
outside_share input 0.45 [get_ports {dw_en dw_index[*] dw_inject[*] dr_en dr_index[*]}]
outside_share input 0.45 [get_ports {lk_en lk_we lk_addr[*] lk_wdata[*]}]
outside_share output 0.58 [get_ports {lk_rdata[*]}]

# Correction events, north
outside_share output 0.50 [get_ports {ecc_single ecc_double}]

# Injection position from the register file, north
# The position enters a register just behind the pins, so most of the period is left to
# the top's wire from the register file near the west strip.
outside_share input 0.70 [get_ports {cfg_inject_word[*] cfg_inject_bit[*]}]

# Synchronized core reset
outside_share input 0.40 [get_ports rst_n]

# Scan
outside_share input 0.60 [get_ports {scan_en test_mode scan_in[*]}]
outside_share output 0.60 [get_ports {scan_out[*]}]
