# Repair hook

# Keep each port's own buffer, where the level asks for it; setup repair would otherwise replace it
# by a tree of its own, and sign-off wants a buffer at every port
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) eq "1"} {
  set_opt_config -keep_port_buffers 1
}

# Let setup repair spend more area on a near miss than laypnr's default price, where the level sets
# one; at the default it stops short of the clock while the core still has room
if {[info exists ::env(SETUP_AREA_PRICE)] && $::env(SETUP_AREA_PRICE) ne ""} {
  set_opt_config -area_per_period $::env(SETUP_AREA_PRICE)
}

# Pad only the ends that miss the hold margin, where the level asks for it; laypnr's hold repair
# otherwise goes on padding ends that already meet the margin until they keep about 1% of the period
if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) eq "1"} {
  lappend ::hold_repair_options -hold_missed_only
}
