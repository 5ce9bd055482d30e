# Placement check hook

# End the strict run on laypnr's own checks of placement, grid, clocks and constraints; slack is
# left out, since the check runs at global placement
check_run {placement power_grid clocked timed}
