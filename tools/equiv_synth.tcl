# Synthesis with its inner stages

# Write the inner stages at every synthesis; they guide eqcheck and leave the netlist as it was
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]
