# Top repair hook

source $::env(TOOL_HOOKS)/repair.tcl

# Pad the input paths for the whole design's mean clock arrival
# The port budgets count from the registers' mean clock arrival. Flat, that mean takes in the
# partitions' registers, which are clocked about 22 ps (fast) and 37 ps (slow) before the top's own,
# so every input is due 16 ps (fast) and 27 ps (slow) earlier than at the top alone. Hold repair
# therefore sees each input's earliest change INPUT_HOLD_MARGIN before its budget. The stage reads
# the constraints again after repair, so its reports keep the real budget.
source /opt/signoff/sdc.tcl
set margin [expr {-$::env(INPUT_HOLD_MARGIN)}]
set clock_inputs {}
set axi_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name in {rst_n s_axi_aresetn}} {
    continue
  }
  if {[string match s_axi_* $name]} {
    lappend axi_inputs $port
  } else {
    lappend clock_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min $margin $clock_inputs
set axi_clock [expr {[llength [get_clocks -quiet axi_clk]] ? "axi_clk" : "clk"}]
set_input_delay {*}[at_mean_arrival $axi_clock] -min $margin $axi_inputs
puts "Input hold budgets $::env(INPUT_HOLD_MARGIN) ps early for repair"
