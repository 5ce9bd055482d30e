# Top clock tree hook

source $::env(TOOL_HOOKS)/clock_tree.tcl
