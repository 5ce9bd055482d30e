# Top level settings

SRAM_CELLS =
BLOCKS = bank_slice replay_ctrl
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.60
