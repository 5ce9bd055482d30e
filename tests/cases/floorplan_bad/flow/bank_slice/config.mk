# Bank slice settings, with signal wires allowed one layer too high

SRAM_CELLS = fakeram_256x128
BLOCKS =
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60
