# Bank slice settings

SRAM_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60

# The ECO keeps 8 ps of hold, since sign-off read the inject input into the check SRAM 0.7 ps under
# zero at the fast corner after the flow's 5 ps
HOLD_MARGIN = 8
