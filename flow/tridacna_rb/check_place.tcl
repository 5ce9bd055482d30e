# Top placement check hook

source $::env(TOOL_HOOKS)/check_place.tcl
