# Bank slice settings

SRAM_CELLS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60

# Repair keeps 35 ps of setup in hand after placement, since the 0.941 ns clock of B0 takes 39 ps
# from the paths into the SRAMs, which the ECO can only swap
SETUP_MARGIN = 35
