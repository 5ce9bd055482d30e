# Tridacna-RB interfaces

# Loads and drivers
# Timing views are written with SDC_FOR_VIEWS=1, because a driving cell would be counted
# into every arc of the view.
set_load 5 [all_outputs]
if {![info exists ::env(SDC_FOR_VIEWS)] || !$::env(SDC_FOR_VIEWS)} {
  source $sdc_dir/drivers.sdc
}

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# Give ports a share of a period outside the block
proc outside_share {reference period direction share ports} {
  set delay [expr {$share * $period}]
  set_${direction}_delay {*}$reference -max $delay $ports
  set_${direction}_delay {*}$reference -min 0 $ports
}

# Test modes give every port half of the clk period
set functional_mode [expr {$sdc_mode eq "func"}]

# Cells in, west
set port_share [expr {$functional_mode ? 0.40 : 0.50}]
outside_share $clk_reference $clk_period input $port_share \
  [get_ports {in_valid in_data[*] in_sop in_eop in_bytes[*] in_class[*]}]
outside_share $clk_reference $clk_period output $port_share [get_ports in_ready]

# Cells out, east
set port_share [expr {$functional_mode ? 0.45 : 0.50}]
outside_share $clk_reference $clk_period input $port_share [get_ports out_credit]
outside_share $clk_reference $clk_period output $port_share \
  [get_ports {out_valid out_data[*] out_sop out_eop out_bytes[*] out_class[*] out_seq[*] out_replay \
    out_preempt out_frag_start out_frag_end out_frag_count[*] out_error out_reset}]

# ACK/NACK, north
set port_share [expr {$functional_mode ? 0.55 : 0.50}]
outside_share $clk_reference $clk_period input $port_share [get_ports {ack_valid ack_data[*]}]

# AXI4-Lite registers, north, on axi_clk in func and on clk in the test modes
if {$functional_mode} {
  set axi_reference [at_mean_arrival axi_clk]
  set axi_period [expr {2 * $clk_period}]
} else {
  set axi_reference $clk_reference
  set axi_period $clk_period
}
outside_share $axi_reference $axi_period input 0.50 \
  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready \
    s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
outside_share $axi_reference $axi_period output 0.50 \
  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid \
    s_axi_rdata[*] s_axi_rresp[*]}]

# Phase and test, north
outside_share $clk_reference $clk_period input 0.50 [get_ports {scan_en test_mode scan_in[*]}]
outside_share $clk_reference $clk_period output 0.50 [get_ports {scan_out[*] axi_phase}]

# Raw resets, north
set raw_resets [get_ports {rst_n s_axi_aresetn}]

# Bound the raw resets' wires to their synchronizers, since they have no clock of their own
set_max_delay -ignore_clock_latency [expr {$clk_period / 2}] -from $raw_resets

# Drop the raw resets' removal checks, because the synchronizers release them on their own clock
set_false_path -hold -from $raw_resets
