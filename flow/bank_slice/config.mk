# Bank slice settings

SRAM_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60

# Hold repair pads only the ends that miss, with 5 ps at the SRAM pins as in the controller. With
# 15 ps every chain into an SRAM but the inject input's kept 25 ps or more at the fast corner, alone
# and flat (make hold-need on the layouts of runs 61 to 63)
HOLD_MISSED_ONLY = 1
SRAM_HOLD_MARGIN = 5

# The ECO keeps 8 ps of hold, since sign-off read the inject input into the check SRAM 0.7 ps under
# zero at the fast corner after the flow's 5 ps
HOLD_MARGIN = 8
