# Replay controller interfaces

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

# Give ports a share of the clk period outside the controller
proc outside_share {direction share ports} {
  set delay [expr {$share * $::clk_period}]
  set_${direction}_delay {*}$::clk_reference -max $delay $ports
  set_${direction}_delay {*}$::clk_reference -min 0 $ports
}

# Ingress cell from the west input register
outside_share input 0.25 [get_ports {ing_valid ing_sop ing_eop ing_bytes[*] ing_class[*]}]
outside_share output 0.50 [get_ports ing_grant]

# ACK/NACK from the north input register
outside_share input 0.25 [get_ports {ack_valid ack_data[*]}]

# Credit return from the east top logic
outside_share input 0.40 [get_ports credit_return]

# Configuration, status and events
outside_share input 0.50 \
  [get_ports {cfg_express[*] cfg_add_frag[*] cfg_credits[*] cfg_inject_valid cfg_inject_kind[*] cfg_parity_inject_valid}]
outside_share output 0.50 \
  [get_ports {cfg_inject_taken cfg_parity_inject_taken chains_ready ack_dropped free_cells[*] lk_parity_error[*]}]

# Requests to the slices, south
outside_share output 0.70 [get_ports {sl_dw_en[*] sl_dw_index[*] sl_dw_inject[*] sl_dr_en[*] sl_dr_index[*]}]
outside_share output 0.70 [get_ports {sl_lk_en[*] sl_lk_we[*] sl_lk_addr[*] sl_lk_wdata[*]}]
# The link word leaves the slice's SRAM late and reaches every link port across the controller, so
# the controller takes what the short wire between the partitions does not need
outside_share input 0.47 [get_ports {sl_lk_rdata[*]}]

# Egress command to the east top logic
outside_share output 0.60 [get_ports {eg_*}]

# Synchronized core reset
outside_share input 0.40 [get_ports rst_n]

# Scan
outside_share input 0.60 [get_ports {scan_en test_mode scan_in[*]}]
outside_share output 0.60 [get_ports {scan_out[*]}]
