# Top repair hook

source $::env(TOOL_HOOKS)/repair.tcl

# Pad the input paths for the whole design's mean clock arrival
# The port budgets count from the registers' mean clock arrival. Flat, the mean of clk takes in the
# partitions' registers, which are clocked before the top's own, so every clk input is due 13.7 ps
# (fast) and 21.4 ps (slow) earlier than at the top alone. The test modes time the AXI inputs on
# clk too, whose mean comes 7 ps before that of axi_clk at the fast corner. Hold repair therefore
# sees each input's earliest change INPUT_HOLD_MARGIN before the mean of clk. The stage reads the
# constraints again after repair, so its reports keep the real budget.
source /opt/signoff/sdc.tcl
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n s_axi_aresetn}} {
    lappend inputs $port
  }
}
set_input_delay {*}[at_mean_arrival clk] -min -add_delay [expr {-$::env(INPUT_HOLD_MARGIN)}] $inputs
puts "Input hold budgets $::env(INPUT_HOLD_MARGIN) ps before the mean of clk for repair"
