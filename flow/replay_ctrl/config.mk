# Replay controller settings

SRAM_CELLS = fakeram7_128x64
BLOCKS =
SIGNAL_LAYERS = M2-M6
CLOCK_LAYERS = M4-M6
PLACE_DENSITY = 0.60
NEIGHBOURS = bank_slice
